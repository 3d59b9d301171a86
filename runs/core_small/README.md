# Reduced core end to end

`make e2e-core-small` (tests/e2e/core_small.sh) at 2b16f95, on the mended RTL at a 1280 ps core clock, outside CI, on a machine shared with the release-1 core's noise runs, a flow of the drop and a CI run. It built the reduced core's start with the stock flow (run beside the release-1 core's period runs, inputs of 2b16f95), judged it, ran a no-edit reroute of a random sample of 390 nets (seed 29), took the settings and bands from it, recovered with one reroute round, and judged the result against those bands. bars.tsv beside this note is the comparison.

| figure | start | result |
|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 25,139.2 | 14,195.1 (-43.5%) |
| func setup WNS, slow (ps) | 140.1914 | 140.2101 |
| debug setup WNS, slow (ps) | 676.7807 | 676.7901 |
| fast hold WNS (ps) | 8.2138 | 8.2138 |
| standard cells | 16,029 | 16,029 |

28 of 28 bars pass. The noise run gave setup 5 ps and hold 2 ps of allowance and a func setup WNS band of 0.1430 ps.

The reroute round was screened once by the victim screen and then reverted: after one back-out pass, which gave up swaps and rerouted no net, core.pipeline.fetch_address[13]/D stood at 139.986 ps against its held-to value of 140.048 ps (func slow) with no edit in reach. The closing round kept 1,937 swaps, so the result holds swaps alone, as on the RTL before the mend. The recovery took 20.7 minutes.

The first start of this RTL at 1200 ps failed sign-off's slew check on one 105-pin net (34 pins at up to 342 ps at the fast corner, against 320 ps), which moved design repair's slew margin to 20% for every core flow (runs/core/period.md, run 8).

## Before the RTL mend

At 94da107, at 1200 ps, the same target passed 28 of 28 bars with 19,563.2 to 9,592.7 nW (-51.0%) on 15,976 cells. Its reroute round was reverted when core.pipeline.muldiv.upper[25]/D and bus_req_wdata[26] fell 0.11 to 0.13 ps under their held-to values after one back-out pass, and the closing round kept 1,969 swaps. bars_final_flow.tsv and bars_fresh_build.tsv are the comparisons of two earlier runs of the target (dfe1fff and 8c66cc1).
