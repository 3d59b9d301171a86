# L2 start

The start is the final database of the stock ORFS flow on l2_top at a clk_req of 800 ps (run 5 of period.md). `make start-l2` builds it in build/flow/l2 and writes the start package to build/start/l2 with the core's write_start.tcl, so the package holds start.odb, start.v and one OpenRCX extraction under the names slow.spef, typical.spef and fast.spef. runs/l2/frozen.sha256 records its inputs (scripts/freeze.sh l2, list in blocks/l2/frozen_l2.list).

placement.png shows the RAMs in dark red and the standard cells as placement density, drawn by blocks/core/flow/placement_image.tcl:

```
CORE_IMAGE=runs/l2/start/placement.png CORE_IMAGE_ODB=build/start/l2/start.odb \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit blocks/core/flow/placement_image.tcl
```

## Flow settings

The core's recipe (runs/core/start), with these differences:

| stage | setting | why |
|---|---|---|
| floorplan | DIE_AREA 82 x 139 um, core 78 x 135 um, no utilization | the 16 RAMs set the size: two tiers of two back-to-back pairs of ways, 12 um channels beside every pin edge, 20 um between the tiers |
| floorplan | blocks/l2/flow/macro_place.tcl | each way's data RAM with its tag RAM, bottom tier R0 and MY, top tier alike, pins to the channels |
| placement | PLACE_PINS_ARGS excludes the top and bottom edges | the RAM tiers line them |
| repair | SLEW_MARGIN = CAP_MARGIN = 20 | at 10, RAM read nets read up to 0.336 ns of slew at SS in sign-off (limit 0.32) |
| hooks | the core's (set_rc, pre_cts, post_cts, report_slack, pre and post global route, final report) | the same clock-tree handling of RAM clock pins and the same post-tree repair |

## Figures

Judged by `make judge CONFIG=signoff/l2.toml DB=build/start/l2/start.odb OUT=build/run/l2/judge-start MODES="func blocks/l2/sdc/func.sdc"` (the first step of `make noise-runs-l2`), on the inputs that 69e861c commits (run 5 of runs/l2/period.md). figures.tsv and histogram.tsv beside this note are that judgement's.

| figure | value |
|---|---|
| func setup WNS, slow | 52.4501 ps (6.6% of 800 ps) |
| func setup WNS, typical and fast | 110.5025 and 140.8982 ps |
| func hold WNS, fast | 6.7851 ps |
| TNS, violations, slew, capacitance and fanout pins | 0 at every corner |
| standard cells | 13,669: 3,543 SLVT, 5,014 LVT, 5,112 RVT (synthesis gave 10,632) |
| standard-cell area | 1,856.1 um2 |
| macros | 16: eight fakeram7_256x32 and eight fakeram7_64x21, 3,203.4 um2 |
| core | 10,498 um2; cells and RAMs take 48.2%, the RAMs alone 30.5% |
| wire | 112,780 um |
| hold buffers of the flow (`hold*`) | 53 |

| standard-cell leakage at typical (nW) | Liberty | share |
|---|---|---|
| SLVT | 61,435.8 | 86.5% |
| LVT | 8,961.5 | 12.6% |
| RVT | 660.8 | 0.9% |
| total | 71,058.0 | |

OpenSTA's report_power reads 54,681.1 nW (leakage_opensta_nw). The RAMs leak 2,062,399.9 nW, which the bar leaves out. With 86.5% in SLVT, the 20% bar needs about 0.222 / 0.865 = 26% of the SLVT leakage moved one step (specification, Budgets).

Sign-off's timing, placement and routing groups passed all ten checks that ran (SIGNOFF PARTIAL, as the judge runs only those groups). Its slack check notes that paths at the RAMs are estimates, since their views are typical only.

## Slack histograms

Endpoints in 25 ps bins, from histogram.tsv (bins above 200 ps left out):

| func setup, slow (ps) | endpoints | func hold, fast (ps) | endpoints |
|---|---|---|---|
| 50 to 75 | 304 | 0 to 25 | 132 |
| 75 to 100 | 632 | 25 to 50 | 1,904 |
| 100 to 125 | 489 | 50 to 75 | 311 |
| 125 to 150 | 348 | 75 to 100 | 141 |
| 150 to 175 | 281 | 100 to 125 | 30 |
| 175 to 200 | 274 | 125 to 150 | 117 |

## Flow runtime

Elapsed on 8 threads, on a machine shared with two core runs and the drop's flow:

| stage | s |
|---|---|
| synthesis | 47 |
| floorplan, RAMs, taps, grid | 60 |
| placement | 111 |
| clock tree and its repair | 108 |
| global routing, repair, power recovery, repair again | 930 |
| detailed routing | 565 |
| fill and final report | 82 |
| total | 1,903 |

## Hold cells by what limits their removal

The flow left 53 hold buffers (`hold*`). scripts/noise/hold_table.tcl on the dry proposal of `make noise-runs-l2` (build/run/l2/dry, default guards, memory guard 18 ps) counts 42 of them as hold cells by the tool's rule (worst fast hold slack under 50 ps and under a tenth of the worst slow setup slack, in some mode); the other 11 have more hold slack than that. hold_cells.tsv beside this note lists each one.

| reason | hold cells |
|---|---|
| memory_guard (its paths at a RAM would keep less than the floor, the reserve and the memory guard) | 34 |
| no_slack | 6 |
| port_buffer | 2 |
| removed by the first proposal | 0 |

So at the start's margins the memory guard keeps every hold cell that it limits, since the flow's hold margin of 10 ps leaves the RAM input pins with less hold slack than the 18 ps guard, and the first proposal removes none. No hold cell was left alone for the macro-pin rule, so that rule is not exercised here.
