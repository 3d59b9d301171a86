# Core start

The start is the final database of the stock ORFS flow on core_top, at a 1280 ps core clock, built from the mended RTL of 32cc046 with the inputs that runs/core/frozen.sha256 records (committed at 2b16f95). `make flow-core` builds it in build/flow/core and `make start-core` writes the start package to build/start/core. The flow is skipped when the sha256 of every input (RTL, SDC, configuration, hooks, the ORFS scripts and platform, the tool binaries) equals the one kept beside its results, so a fresh checkout of the same sources does not run it again.

| file | contents |
|---|---|
| start.odb | 6_final.odb of the flow, written again before extraction |
| start.v | write_verilog of start.odb, physical cells included |
| slow.spef, typical.spef, fast.spef | OpenRCX over start.odb with the platform's rcx_patterns.rules |

ASAP7 ships a single rule set (one density model), so the three SPEF files are one extraction written under each corner's name; the corners differ only by their Liberty. The clkload cells that the tree builder adds as dummy loads have no output net, so they show as unannotated drivers in report_parasitic_annotation.

placement.png shows the macros in dark red and the standard cells as placement density. It is drawn from start.odb by blocks/core/flow/placement_image.tcl:

```
CORE_IMAGE=runs/core/start/placement.png CORE_IMAGE_ODB=build/start/core/start.odb \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit blocks/core/flow/placement_image.tcl
```

## Flow settings

| stage | setting | why |
|---|---|---|
| libraries | ASAP7_USE_VT = LVT RVT SLVT | all three flavours allowed; LVT is first, so flops, tie cells, tree and hold buffers are LVT |
| libraries | CORNERS = slow fast with the macros' views in both; CORNER = WC for synthesis | every repair sees setup at SS and hold at FF |
| synthesis | ADDER_MAP_FILE empty, SYNTH_ARGS = -noabc, slang front end | the stock adder map leaves carry chains slow |
| floorplan | CORE_UTILIZATION = 63, square core, MACRO_PLACE_HALO = 4 4 | 66% at the end |
| floorplan | 12 RAMs placed by blocks/core/flow/macro_place.tcl | columns along the left and right edges, each way's data and tag RAM together, pins (left edge, M4) turned to the middle, 4 um between RAMs and 12 um channels between columns; at 63% the core is 99.5 um tall, so each side has three columns of one way each |
| all | clock wire RC of M5 (set_rc.tcl) | the platform's clock estimate is 51 ohm/um, M5 has 19 |
| clock tree | BUFx12 tree; RAM clock pins taken off before the tree, then each given a BUFx12 fed from the net of its nearest leaf buffer | the tree builder would give the RAMs a macro tree of their own |
| clock tree | SKIP_CTS_REPAIR_TIMING = 1, repair in POST_CTS_TCL after reading the SDC again with the tree built | port budgets follow the tree |
| repair | SETUP_SLACK_MARGIN = 100, HOLD_SLACK_MARGIN = 10, SLEW_MARGIN = 20, CAP_MARGIN = 10 | see below |
| repair | RECOVER_POWER = 100, then repair_design and repair_timing once more, in the stock order | recovery leaves slew violations and takes half the setup margin |
| reports | SKIP_REPORT_METRICS = 1; a slack line after each stage; the final report reads the SPEF with -corner for each corner | report_checks -from does not end behind the clock mux |

The hold margin covers the fakeram inputs' 50 ps hold at every corner, with the 10% derate that the SDC puts on their single timing view; the channels leave room for the hold buffers. The setup margin is large because power recovery and routing take back about half of what the repair leaves. DRT-1231 did not occur in the stock detailed route.

## Clock period

The core clock is 1280 ps, the bus clock 2560 ps and the debug clock 5120 ps. On the RTL before the mend 1200 ps left +85.7 ps; the mended RTL left +13.8 ps at global routing, and 1280 ps is the start (the note Core clock period, runs 8 to 11).

## Figures

`make judge-start-core`'s judgement, the first step of `make noise-runs-core`, gave figures.tsv and histogram.tsv beside this note. Sign-off's timing, placement and routing groups passed all ten checks that ran (placement, routing, parasitics, slack, electrical, corners, constrained, clocks, sdc, exceptions).

| figure | value |
|---|---|
| func setup WNS, slow | 74.5355 ps (5.8% of 1280 ps) |
| debug setup WNS, slow | 405.2895 ps |
| hold WNS, fast, both modes | 7.7094 ps |
| TNS, violations, slew, capacitance and fanout pins | 0 at every corner (the judge's pin table is empty) |
| standard cells | 31,856: 3,031 SLVT, 6,263 LVT, 22,562 RVT |
| standard-cell area | 3,960.5 um2 |
| macros | 12, 2,402.5 um2 |
| core | 9,845.6 um2, of which cells and macros take 64.6% |
| wire | 159,430 um |
| hold buffers of the flow (`hold*`) | 84 |

| standard-cell leakage at typical (nW) | Liberty | share |
|---|---|---|
| SLVT | 51,211.1 | 72.7% |
| LVT | 16,256.7 | 23.1% |
| RVT | 3,000.6 | 4.3% |
| total | 70,468.4 | |

OpenSTA's report_power reads 63,336.8 nW. Against the start before the mend (86,986.7 nW, 32,048 cells at 1200 ps) the longer period leaves 849 fewer SLVT cells, and leakage is 19% lower.

| slack (ps) | slow | typical | fast |
|---|---|---|---|
| func setup | 74.5 | 346.0 | 472.3 |
| func hold | 35.8 | 22.1 | 7.7 |
| debug setup | 405.3 | 678.0 | 832.6 |
| debug hold | 35.8 | 22.1 | 7.7 |

## Slack histograms

Endpoints in 25 ps bins of func (bins above 175 ps left out); each scene has 4,970 setup endpoints:

| setup, slow (ps) | endpoints | hold, fast (ps) | endpoints |
|---|---|---|---|
| 50 to 75 | 1 | 0 to 25 | 240 |
| 75 to 100 | 4 | 25 to 50 | 2,757 |
| 100 to 125 | 94 | 50 to 75 | 344 |
| 125 to 150 | 361 | 75 to 100 | 124 |
| 150 to 175 | 433 | 100 to 125 | 63 |

## Hold cells by what limits their removal

scripts/noise/hold_table.tcl on the dry proposal of `make noise-runs-core` (build/run/core/dry, the tool's default settings, 283 nets to reroute) counts 241 hold cells by the tool's rule among 2,668 removal candidates (hold_cells.tsv):

| reason | hold cells |
|---|---|
| electrical | 107 |
| victim_window | 87 |
| no_slack | 35 |
| memory_guard | 7 |
| removed by the first proposal (not_reached in a dry run) | 5 |

## Flow runtime

About 71 minutes on 8 threads, beside three other flows: clock tree and its repair 1,251 s, global routing with repair and power recovery 796 s, detailed routing 1,579 s.
