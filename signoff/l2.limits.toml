kind = "block"
kit = "asap7"

[timing]
max_delay_ns = 0.8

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
from = ["rst_req_n"]
reason = "asserted asynchronously at the pin, released through the slice's synchronizer"
