# Core start

The start is the final database of the stock ORFS flow on core_top, at a 1200 ps core clock. `make flow-core` builds it in build/flow/core and `make start-core` writes the start package to build/start/core. Nothing here is committed but this note, the placement picture and the figures that the judge adds below.

| file | contents |
|---|---|
| start.odb | 6_final.odb of the flow, written again before extraction |
| start.v | write_verilog of start.odb, physical cells included |
| slow.spef, typical.spef, fast.spef | OpenRCX over start.odb with the platform's rcx_patterns.rules |

ASAP7 ships a single rule set (one density model), so the three SPEF files are one extraction written under each corner's name. The slow and fast views differ only by their Liberty.

## Flow settings

| stage | setting | why |
|---|---|---|
| libraries | ASAP7_USE_VT = LVT RVT SLVT | all three flavours allowed; LVT first, so flops, tie cells, tree and hold buffers are LVT |
| libraries | CORNERS = slow fast, macro views in both; CORNER = WC for synthesis | every repair sees setup at SS and hold at FF |
| synthesis | ADDER_MAP_FILE empty, SYNTH_ARGS = -noabc, slang front end | the stock adder map leaves carry chains slow |
| floorplan | CORE_UTILIZATION = 63, square core | about 65% at the end |
| floorplan | 12 RAMs placed by blocks/core/flow/macro_place.tcl | columns on the left and right edges, pins (left edge, M4) turned to the logic, 4 um between RAMs and 12 um channels between columns |
| all | clock wire RC of M5 (set_rc.tcl) | the platform's clock estimate is 51 ohm/um, M5 has 19 |
| clock tree | BUFx12 tree; RAM clock pins taken off before the tree and hung on the nearest leaf net of the register tree after it | the tree builder would give the RAMs a macro tree of their own |
| clock tree | SKIP_CTS_REPAIR_TIMING = 1, repair in POST_CTS_TCL after reading the SDC again | port budgets follow the tree |
| repair | SETUP_SLACK_MARGIN = 100, HOLD_SLACK_MARGIN = 10, SLEW_MARGIN = CAP_MARGIN = 10 | see below |
| repair | RECOVER_POWER = 100, then repair_design and repair_timing once more | recovery leaves slew violations and takes half the setup margin |
| reports | SKIP_REPORT_METRICS = 1; own slack line after each stage; final report reads the SPEF with -corner for each corner | report_checks -from does not end behind the clock mux |

The hold margin covers the fakeram inputs' 50 ps hold at every corner (the macros' single timing view carries a 10% derate in the SDC). The setup margin is large because power recovery after the global-route repair and then routing take back about half of what the repair leaves.

## Clock period

The core clock is 1200 ps, with the bus clock at 2400 ps and the debug clock at 4800 ps. The stock flow's limit on this RTL is near 1070 ps: at 1000 ps the repair after the tree stopped 67 ps short, on a path from a data-cache tag RAM to an instruction-cache RAM address. At 1150 ps the flow closed at +18.9 ps, 1.6% of the period. The runs and what each changed are in the note Core clock period.

## Figures

## Sign-off

## Judged figures

This section is filled in by the judge.

## Open items
