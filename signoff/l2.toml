include = "signoff/l2.limits.toml"
design = "designs/l2.json"
cells = 25000

[vars]
work = "build/flow/l2/results/asap7/l2/base"
odb = "build/flow/l2/results/asap7/l2/base/6_final.odb"
start = "build/start/l2/start.odb"
gds = "$work/6_final.gds"

[files]
synth = "$work/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["blocks/l2/sdc/func.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/l2/rtl/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["blocks/l2/rtl/ram/fakeram7_64x21.sv"]

# A recovery keeps the logic, ports and outline of its start; judged with
# --only frozen,equiv against the start that it was run on.
[frozen]
start = "$start"
keep = ["ports", "logic", "pins", "outline"]
