# Core start

The start is the final database of the stock ORFS flow on core_top, at a 1200 ps core clock. `make flow-core` builds it in build/flow/core and `make start-core` writes the start package to build/start/core. The flow is skipped when the sha256 of every input (RTL, SDC, configuration, hooks, the ORFS scripts and platform, the tool binaries) equals the one kept beside its results, so a fresh checkout of the same sources does not run it again.

| file | contents |
|---|---|
| start.odb | 6_final.odb of the flow, written again before extraction |
| start.v | write_verilog of start.odb, physical cells included |
| slow.spef, typical.spef, fast.spef | OpenRCX over start.odb with the platform's rcx_patterns.rules |

ASAP7 ships a single rule set (one density model), so the three SPEF files are one extraction written under each corner's name; the corners differ only by their Liberty. The 160 clkload cells that the tree builder adds as dummy loads have no output net, so they show as unannotated drivers in report_parasitic_annotation.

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
| repair | SETUP_SLACK_MARGIN = 100, HOLD_SLACK_MARGIN = 10, SLEW_MARGIN = CAP_MARGIN = 10 | see below |
| repair | RECOVER_POWER = 100, then repair_design and repair_timing once more, in the stock order | recovery leaves slew violations and takes half the setup margin |
| reports | SKIP_REPORT_METRICS = 1; a slack line after each stage; the final report reads the SPEF with -corner for each corner | report_checks -from does not end behind the clock mux |

The hold margin covers the fakeram inputs' 50 ps hold at every corner, with the 10% derate that the SDC puts on their single timing view; the channels leave room for the hold buffers. The setup margin is large because power recovery and routing take back about half of what the repair leaves. DRT-1231 did not occur in the stock detailed route.

## Clock period

The core clock is 1200 ps, the bus clock 2400 ps and the debug clock 4800 ps. The stock flow's limit on this RTL is near 1070 ps: at 1000 ps the repair after the tree stopped 67 ps short, on a path from a data-cache tag RAM to an instruction-cache RAM address. At 1150 ps the flow closed at +18.9 ps, 1.6% of the period. The note Core clock period has every run and what it changed.

## Figures

| figure | value |
|---|---|
| standard cells | 32,048 (2,999 flops, 2,775 buffers, 1,490 tie cells), of which 6,392 LVT, 21,776 RVT and 3,880 SLVT |
| macros | 12: six fakeram7_256x32 and six fakeram7_64x21 |
| core | 99.5 x 99.4 um, 9,883 um2 |
| utilization | 66.1% (3,983 um2 of cells, 2,477 um2 of macros) |
| router markers | 0 after detailed routing, 0 in sign-off's check |
| wire | 158,208 um |
| clock | latency 306 ps, skew 18 ps, worst clock-pin slew 35 ps at TT |

Standard cells count every instance that is not a macro, fill, decap or tap. Synthesis gave 30,011 cells, below the 45,000 planned for the full core.

Runtime on 8 cores (elapsed seconds from the flow's logs):

| stage | s |
|---|---|
| synthesis (yosys, then the database) | 133 |
| floorplan, macros, taps, grid | 86 |
| placement | 236 |
| clock tree and its repair | 1201 |
| global routing, repair, power recovery, repair again | 1619 |
| detailed routing | 1358 |
| fill and final report | 151 |
| total | 4784 |

## Sign-off

`signoff run signoff/core.toml --only timing,placement,routing --out build/signoff-core-start` passed all ten checks that it ran (placement, parasitics, slack, electrical, corners, routing, constrained, exceptions, clocks, sdc).

| slack (ns) | SS | TT | FF |
|---|---|---|---|
| func setup | 0.0857 | 0.2911 | 0.4047 |
| func hold | 0.0348 | 0.0199 | 0.0105 |
| debug setup | 0.3349 | 0.6158 | 0.7675 |
| debug hold | 0.0348 | 0.0199 | 0.0105 |

No endpoint fails, so TNS is zero in every mode and corner.

```
slack setup/func/SS pass 0.085687 ns (at least 0), data_cache.g_macros.g_way[2].tag_ram/rd_out[4] to pipeline.ex_pc[2]$_DFFE_PN0P_/D
electrical slew/func/SS pass 0 pins over; worst _41478_/B 0.292 ns (at most 0.32)
placement taps pass 12.42 um (at most 30), from _29172_ at (39.312, 19.98) to a tap; 0 cells are too far
routing rules pass 0 violations
clocks port_skew/func/SS/clk_core pass 0.0053382 ns (at most 0.06); 0 of 281 port registers over
```

## Judged figures

`make judge CONFIG=signoff/core.toml DB=build/start/core/start.odb OUT=build/run/core/judge-start` (sign-off's timing, placement and routing groups, then scripts/judge/judge.tcl in fresh sta sessions, one per mode and corner) judged the start first. figures.tsv beside this note is the judge of bf158a5 run again on that sign-off folder, with the sta step alone:

```
make judge-figures SIGNOFF=build/run/core/judge-start/signoff OUT=FOLDER \
    MODES="func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc" JUDGE_JOBS=2
```

That judge takes standard-cell leakage from the typical Liberty, as the sum over instances of each master's leakage_power groups that have no when condition (the VDD group, since ASAP7 gives the VSS group 0), and it lists every violating pin. Every figure other than leakage came out as in the first judgement, and so did histogram.tsv. The start was built from the inputs committed in a9d2aca, which runs/core/frozen.sha256 records. Since the core after the netlist drop shares blocks/core, the record lists exactly the files that this start's build, record and judgement read (blocks/core/frozen_core.list). When that list was written, blocks/core/flow/config_small.mk, which only the reduced core reads, left the record and the list itself joined it; every other checksum is the one recorded at a9d2aca. The sign-off configuration and design description that judge the start (signoff/core.toml, signoff/core.limits.toml, designs/core.json) joined the record then; since a9d2aca they gained only the frozen check against the start (68b393c) and the GDS path that the DRC steps set (080de33), neither of which the start's judgement reads.

| standard-cell leakage at typical (nW) | Liberty | share | OpenSTA report_power |
|---|---|---|---|
| SLVT | 67,705.0 | 77.8% | 62,302.8 |
| LVT | 16,450.5 | 18.9% | 12,927.0 |
| RVT | 2,831.2 | 3.3% | 2,702.0 |
| total | 86,986.7 | | 77,931.8 |

The judged figure is the Liberty one. OpenSTA's figure is listed in figures.tsv as leakage_opensta_nw and was the judged figure before. It reads 0.896 of the Liberty figure on this start, but 0.92 in SLVT, 0.79 in LVT and 0.95 in RVT, so the ratio that the bar judges depends on which one is used (the third recovery saves 22.5% by Liberty and 23.3% by OpenSTA).

Setup and hold TNS and violation counts are zero in both modes at both corners, and there is no slew, capacitance or fanout violation at any corner (the judge's pin table is empty). Standard-cell area is 3,982.7 um2 over 32,048 cells.

With 77.8% of the leakage in SLVT cells and each Vt step cutting a cell's leakage about tenfold, the 20% bar needs about 0.222 / 0.778 = 29% of the SLVT leakage moved one step (specification, Budgets).

## Slack histograms

histogram.tsv beside this note gives the number of endpoints in 25 ps bins of slack for each mode, corner and check, from the same start judged again at 43c9991, when the judge began to write each scene's endpoint slacks (its figures came out the same). Excerpt, with empty bins left out:

| func setup, slow (ps) | endpoints | func hold, fast (ps) | endpoints |
|---|---|---|---|
| 75 to 100 | 21 | 0 to 25 | 280 |
| 100 to 125 | 200 | 25 to 50 | 2,788 |
| 125 to 150 | 417 | 50 to 75 | 254 |
| 150 to 175 | 455 | 75 to 100 | 146 |
| 175 to 200 | 255 | 100 to 125 | 196 |
| 200 to 250 | 336 | 125 to 200 | 984 |
| 250 to 1000 | 3,234 | 200 and more | 328 |
| over 1000 | 66 | | |

Each scene has 4,984 setup and 4,976 hold endpoints. In func only 21 setup endpoints have less than 100 ps of slack at the slow corner, and 280 hold endpoints less than 25 ps at the fast corner.

## Open items

- The reduced core (core_small) passes the same ten checks at 1200 ps (setup +108.9 ps, hold +10.2 ps), but it synthesizes to 15,249 cells against the 5,000 planned, so signoff's size check fails on it, and its flow takes 38 minutes on 4 cores (detailed routing 22 of them) rather than about 10.
- The clock mux is written as an assign and synthesizes to an AND2, an inverter and an AO21 with generated names; a mux cell instantiated by name would give the clock network a fixed, named cell.
- `--only crossings,structure,macros,grid` also passed on the start (build/signoff-core-start-logic). Not run on it: function, equivalence, power, IR drop and the decks.
