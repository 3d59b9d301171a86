# PERIODS (ps)
# clk_req is set near the limit of the stock flow.
set req_period 800
