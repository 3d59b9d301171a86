include = "signoff/core_drop.limits.toml"
design = "designs/core_drop.json"
cells = 45000

[vars]
work = "build/flow/core_drop/results/asap7/core_drop/base"
odb = "build/flow/core_drop/results/asap7/core_drop/base/6_final.odb"
start = "build/start/core_drop/start.odb"
gds = "$work/6_final.gds"

[files]
synth = "$work/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["blocks/core/sdc_drop/func.sdc"]

[[mode]]
name = "debug"
sdc = ["blocks/core/sdc_drop/debug.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/core/rtl/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["blocks/core/rtl/ram/fakeram7_64x21.sv"]

# A recovery keeps the logic, ports and outline of its start; judged with
# --only frozen,equiv against the start that it was run on.
[frozen]
start = "$start"
keep = ["ports", "logic", "pins", "outline"]
