# Start of the core after the drop

The start is the final database of the stock ORFS flow on the drop's core_top (blocks/core/rtl_drop over the release-1 RTL, both mended at 32cc046), with every release-1 flow setting, the drop's own macro placement that keeps each RAM on the power grid's straps, and a core clock of 1320 ps (run 6 of runs/core_drop/period.md). `make start-core_drop` builds it in build/flow/core_drop and writes the package to build/start/core_drop. runs/core_drop/frozen.sha256 records its inputs (blocks/core/frozen_core_drop.list, which now names the drop's macro placement script).

placement.png is drawn from start.odb by blocks/core/flow/placement_image.tcl, as for the release-1 start.

## Figures

Judged by `make judge-start-core_drop`. figures.tsv and histogram.tsv beside this note are that judgement's. Sign-off's timing, placement and routing groups passed all ten checks that ran.

| figure | value |
|---|---|
| func setup WNS, slow | 81.2953 ps (6.2% of 1320 ps) |
| debug setup WNS, slow | 494.2861 ps |
| hold WNS, fast, both modes | 6.8421 ps |
| TNS, violations, slew, capacitance and fanout pins | 0 at every corner |
| standard cells | 34,049: 2,594 SLVT, 6,555 LVT, 24,900 RVT (synthesis gave 32,493) |
| standard-cell area | 4,279.1 um2 |
| macros | 12, 2,402.5 um2 |
| core | 10,378 um2, of which cells and macros take 64.4% |
| hold buffers of the flow (`hold*`) | 117 |

| standard-cell leakage at typical (nW) | Liberty | share |
|---|---|---|
| SLVT | 44,670.0 | 67.8% |
| LVT | 17,882.8 | 27.1% |
| RVT | 3,322.1 | 5.0% |
| total | 65,874.9 | |

OpenSTA's report_power reads 58,296.3 nW. The drop's longer clock leaves it with fewer SLVT cells than the release-1 start at 1280 ps (2,594 against 3,031), so its leakage is 6.5% lower although it has 2,193 more cells.

## Slack histograms

Endpoints in 25 ps bins of func (bins above 200 ps left out):

| setup, slow (ps) | endpoints | hold, fast (ps) | endpoints |
|---|---|---|---|
| 75 to 100 | 1 | 0 to 25 | 261 |
| 100 to 125 | 103 | 25 to 50 | 2,986 |
| 125 to 150 | 429 | 50 to 75 | 437 |
| 150 to 175 | 366 | 75 to 100 | 235 |
| 175 to 200 | 187 | 100 to 125 | 191 |

## Hold cells by what limits their removal

scripts/noise/hold_table.tcl on the dry proposal of `make noise-runs-core_drop` (build/run/core_drop/dry, the tool's default settings, 416 nets to reroute) counts 270 hold cells by the tool's rule among 2,503 removal candidates (hold_cells.tsv):

| reason | hold cells |
|---|---|
| victim_window | 106 |
| electrical | 79 |
| no_slack | 54 |
| memory_guard | 17 |
| removed by the first proposal (not_reached in a dry run) | 14 |

## Flow runtime

On 8 threads beside the release-1 core's noise runs and a CI run: clock tree and its repair 1,056 s, global routing with repair and power recovery 1,500 s, detailed routing 1,342 s.
