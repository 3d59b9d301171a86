kind = "block"
kit = "asap7"
design = "blocks/ci/design.json"
cells = 3000

[vars]
work = "build/ci/flow/results/asap7/ci/base"
odb = "build/ci/flow/results/asap7/ci/base/6_final.odb"
start = "build/ci/start/start.odb"

[files]
synth = "$work/1_2_yosys.v"
odb = "$odb"
gds = "$work/6_final.gds"

[[mode]]
name = "func"
sdc = ["blocks/ci/sdc/func.sdc"]

[[mode]]
name = "debug"
sdc = ["blocks/ci/sdc/debug.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/ci/rtl/ram/fakeram7_256x32.sv"]

[timing]
max_delay_ns = 1.72

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "*"
input_pct = [5, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bus_n"]
reason = "asserted asynchronously at the pins, released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["*fifo.*_gray*", "*fifo.*_binary*"]
reason = "Gray-coded FIFO pointers, which the link handshake clears only while neither side reads them; synthesis keeps one register for the top bit, which the Gray and binary counts share"

[[crossing]]
scheme = "synchroniser"
from = ["*link.request*", "*link.acknowledge*"]
reason = "link handshake levels, each held until the peer answers"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# A recovery keeps the logic, ports and outline of its start; judged with
# --only frozen,equiv against the start that it was run on.
[frozen]
start = "$start"
keep = ["ports", "logic", "pins", "outline"]
