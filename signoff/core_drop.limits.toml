kind = "block"
kit = "asap7"

[timing]
max_delay_ns = 2.64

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
from = ["*fifo.*_gray*", "*fifo.*_binary[2]*"]
reason = "Gray-coded FIFO pointers with no reset of their own, returned to zero only while the links of both sides are down; synthesis keeps one register for the top bit, which the Gray and binary counts share"

[[crossing]]
scheme = "synchroniser"
from = ["*link*request*", "*link*acknowledge*"]
reason = "link handshake levels, each held until the peer answers"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words, read only while the reading side's link is up and after the synchronized write pointer shows them"
