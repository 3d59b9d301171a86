# Reduced core end to end

`make e2e-core-small` (tests/e2e/core_small.sh) at 94da107, outside CI, on a machine shared with the full-size recoveries and run through the memory gate with 8 GB reserved. It built the reduced core's start with the stock flow, judged it, ran a no-edit reroute of a random sample of 390 nets (seed 29), took the settings and bands from it, recovered with one reroute round, and judged the result against those bands.

| figure | start | result |
|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 19,563.2 | 9,592.7 (-51.0%) |
| func setup WNS, slow (ps) | 108.8726 | 108.8726 |
| debug setup WNS, slow (ps) | 448.2323 | 448.2323 |
| fast hold WNS (ps) | 10.1728 | 10.1728 |
| standard cells | 15,976 | 15,976 |

28 of 28 bars pass. The noise run gave setup 4 ps and hold 3 ps of allowance and a func setup WNS band of 0.1749 ps.

The reroute round was reverted. Its state left core.pipeline.muldiv.upper[25]/D at 108.570 ps against a held-to value of 108.698 ps (func slow), and bus_req_wdata[26] at 448.124 ps against 448.232 ps (debug slow). One back-out pass left both short with no edit in reach. The closing round then kept 1,969 swaps and gave back 136 in one pass, so the result holds swaps alone, and the swaps are enough on this block. The recovery took 29.6 minutes, and the whole target about 100 minutes beside the other runs.
