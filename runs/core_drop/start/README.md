# Start of the core after the drop

The start is the final database of the stock ORFS flow on the drop's core_top (blocks/core/rtl_drop over the release-1 RTL), with every release-1 flow setting and a core clock of 1240 ps (run 2 of runs/core_drop/period.md). `make start-core_drop` builds it in build/flow/core_drop and writes the package to build/start/core_drop. runs/core_drop/frozen.sha256 records its inputs (blocks/core/frozen_core_drop.list), committed at ad92a7f.

placement.png is drawn from start.odb by blocks/core/flow/placement_image.tcl, as for the release-1 start.

## Figures

Judged by `make judge-start-core_drop` (the first step of `make noise-runs-core_drop`). figures.tsv and histogram.tsv beside this note are that judgement's. Sign-off's timing, placement and routing groups passed all ten checks that ran.

| figure | value |
|---|---|
| func setup WNS, slow | 85.5370 ps (6.9% of 1240 ps) |
| debug setup WNS, slow | 353.0051 ps |
| hold WNS, fast, both modes | 10.3082 ps |
| TNS, violations, slew, capacitance and fanout pins | 0 at every corner |
| standard cells | 35,408: 4,338 SLVT, 7,716 LVT, 23,354 RVT (synthesis gave 32,341) |
| standard-cell area | 4,377.3 um2 |
| macros | 12, 2,402.5 um2 |
| core | 10,339 um2, of which cells and macros take 65.6% |
| hold buffers of the flow (`hold*`) | 107 |

| standard-cell leakage at typical (nW) | Liberty | share |
|---|---|---|
| SLVT | 73,339.1 | 76.4% |
| LVT | 19,595.9 | 20.4% |
| RVT | 3,045.6 | 3.2% |
| total | 95,980.7 | |

OpenSTA's report_power reads 86,375.0 nW. Against the release-1 start (86,986.7 nW, 32,048 cells) the drop adds 3,360 cells and 10% of leakage.

## Slack histograms

Endpoints in 25 ps bins of func (bins above 200 ps left out):

| setup, slow (ps) | endpoints | hold, fast (ps) | endpoints |
|---|---|---|---|
| 75 to 100 | 3 | 0 to 25 | 204 |
| 100 to 125 | 153 | 25 to 50 | 3,110 |
| 125 to 150 | 412 | 50 to 75 | 362 |
| 150 to 175 | 324 | 75 to 100 | 153 |
| 175 to 200 | 329 | 100 to 125 | 222 |

## Hold cells by what limits their removal

scripts/noise/hold_table.tcl on the dry proposal of `make noise-runs-core_drop` (build/run/core_drop/dry, default settings, 424 nets to reroute) counts 287 hold cells by the tool's rule among 3,957 removal candidates (hold_cells.tsv):

| reason | hold cells |
|---|---|
| memory_guard | 161 |
| electrical | 78 |
| no_slack | 22 |
| victim_window | 14 |
| victim_net | 1 |
| removed by the first proposal (not_reached in a dry run) | 11 |

## Flow runtime

About 64 minutes on 8 threads, on a machine shared with the L2's flow and noise runs and two core recoveries: clock tree and its repair 860 s, global routing with repair and power recovery 1,463 s, detailed routing 1,017 s.

## Not done yet

The noise runs were stopped after the dry proposal, so the drop has no noise allowances, guards, band tables or DRC bands yet, and the tool has not been run on it otherwise.
