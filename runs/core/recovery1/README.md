# First recovery of the core start

The first full-size recovery (`anahuac-pwr recover -config blocks/core/anahuac.cfg`) ran on the core start (runs/core/start) with the tool and configuration of commit dfe1fff. It ran alongside the noise runs, before their figures were known, so its guards and noise allowance were still the specification's defaults (setup_guard_ps 10, hold_guard_ps 5, setup_noise_ps 4, hold_noise_ps 3) and the tool checked no band. It is recorded as the run before tuning. Its result was judged by `make judge` (sign-off's timing, placement and routing groups, then scripts/judge/judge.tcl in a fresh sta process per scene), by `signoff run signoff/core.toml --only frozen` against the start and by `--only equiv`. figures.tsv holds the judged figures of the result and bars.tsv compare.tcl's output against the start with the frozen bands of runs/core/noise (bands.tsv). Both come from the judge of bf158a5, run again on the result's sign-off folder with the sta step alone (`make judge-figures SIGNOFF=build/run/core-A/judge-result/signoff`), which takes standard-cell leakage from the typical Liberty and compares violating pins one by one. The first judgement's leakage, OpenSTA's report_power figure, is kept in the table below.

## Result

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 56,785.9 (-34.7%) | | pass (limit 69,589.4) |
| standard-cell leakage at typical, OpenSTA report_power (nW) | 77,931.8 | 50,187.6 (-35.6%) | | listed, not judged |
| func setup WNS, slow (ps) | 85.687 | 85.277 | 0.386 | fail by 0.024 ps |
| debug setup WNS, slow (ps) | 334.944 | 334.330 | 0.007 | fail by 0.607 ps |
| setup TNS, slow, both modes | 0 | 0 | 0 | pass |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | pass |
| slew, capacitance and fanout pins violating in the result but not in the start, every mode and corner | | 0 | | pass |
| standard-cell area (um2) | 3,982.7 | 3,972.5 | | pass |
| placement and routing (sign-off) | pass | pass | | pass |
| frozen: ports, logic, pins, outline against the start | | 4 of 4 items | | pass |
| equivalence with the synthesized netlist | | 73 outputs, 2,999 registers, 438 macro inputs proved | | pass |
| runtime | | 79.6 min | | pass (limit 180) |

26 of the 28 judged bars pass. Sign-off's frozen check counts 0 cells added, 24 removed, 4,189 resized (swaps included), 0 moved and 490 nets rerouted. SLVT cells went from 3,880 to 2,302.

Both misses are setup WNS at the slow corner. The tool held each endpoint to its floor less the 4 ps noise allowance and did not check a scene's WNS against a band. In func, the worst endpoint (pipeline.ex_pc[2]/D) lost 0.418 ps in round 1, and the no-edit reroute of the dry proposal's nets, which round 1 rerouted as well, had moved it by 0.386 ps alone. In debug, the worst endpoint (instruction_cache.held_data[3]/D, a read path from a RAM) lost 0.614 ps in round 1, while neither noise run worsened it, so that loss comes from the round's edits. The fix that followed: the tool now holds each mode's slow setup WNS to its band (setup_wns_band_ps, per mode since e7483e1), and the second recovery runs with the measured guards.

## Noise check and replay

A no-edit reroute of the result's own 436 nets (its two `route` lines) on the start, judged as a result against the start (figures_noise.tsv, bars_noise.tsv, from the judge before bf158a5, with OpenSTA's leakage and electrical bars by count, not judged again), moved func WNS by -0.365 ps and debug WNS by +0.105 ps, both inside the bands, and moved no other barred figure (compare.tcl passes every bar but leakage, which a run without edits cannot pass). The bands held on this check.

`anahuac-pwr replay` of the change list (4,241 lines in 3 rounds) on a fresh copy of the start took 20.8 minutes, and tests/e2e/same_layout.sh found the same netlist, placement and wires as the result.

## Tool figures

The tool's leakage of this run is close to OpenSTA's report_power figure, not to the Liberty one.

| flavour | start (nW) | result (nW) |
|---|---|---|
| SLVT | 62,302.8 | 39,306.2 |
| LVT | 12,925.3 | 7,408.0 |
| RVT | 2,702.0 | 3,471.7 |
| total | 77,930.1 | 50,185.9 (-35.6%) |

| round | outcome | tool leakage after it (nW) |
|---|---|---|
| 1 | committed, 3,231 edits (3,000 swaps, 214 resizes, 17 removals), no back-out | 61,771.7 (-20.7%) |
| 2 | committed, 614 edits (585 swaps, 22 resizes, 7 removals), no back-out | 54,063.4 (-30.6%) |
| closing | committed, 385 swaps | 50,185.9 (-35.6%) |

Of 63,913 candidates, 4,230 were committed and none backed out. Of those left alone: 37,873 no_target, 12,589 dont_use, 4,401 no_slack, 1,574 clock_network, 1,201 memory_guard, 806 superseded, 686 electrical, 336 port_buffer, 136 macro_pin and 81 not_reached.

| stage | seconds |
|---|---|
| check | 106 |
| extract and snapshot | 198 |
| propose, round 1 | 803 |
| ECO, round 1 (detailed routing 797, marker count 187) | 1,015 |
| verify, round 1 | 117 |
| propose, round 2 | 786 |
| ECO, round 2 | 985 |
| verify, round 2 | 119 |
| closing round and its verify | 638 |
| finish | 3 |
| whole recovery | 4,769 (79.5 min) |

The machine also ran the two noise runs and a judge during this recovery, so the times are those of a shared machine. Detailed routing ran over the whole block in each ECO (about 280,000 guides), though only the listed nets lost their wires.
