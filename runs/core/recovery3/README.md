# Third recovery of the core start: swaps alone

The third full-size recovery ran on the core start with the measured guards and bands of the second (runs/core/noise) and with max_reroute_rounds 0, so that the closing round's Vt swaps, confirmed in the session against the start's own extraction, are the only edits and no wire is touched. The second recovery had shown why (runs/core/recovery2): each reroute round moved the debug mode's worst path by coupling and was reverted. The result was judged like the others and by `signoff run signoff/core.toml --only frozen,equiv`. figures.tsv and bars.tsv come from the judge of bf158a5, run again on the result's sign-off folder with the sta step alone (`make judge-figures SIGNOFF=build/run/core-C/judge-result/signoff`) and compared with the frozen bands of runs/core/noise. That judge takes leakage from the typical Liberty, and the first judgement's figure, OpenSTA's report_power, is kept in the table.

## Attempts

| commit | outcome | fix that followed |
|---|---|---|
| 89ff4dc | finished in 7.0 min with nothing done: the closing round drew its candidates from earlier rounds only, and there were none | 832b52c: with no reroute round before it, the closing round takes every swap candidate |
| 832b52c | stopped in the closing round after 12.8 min, exit 2: once a batch was given up whole, pipeline.g_multiplier.multiplier.high_stage[41]/D still fell under its target in func at the slow corner; the result was the start | d55fa90: edits of earlier batches on such an endpoint's path or in its fanin are given up too before the stage fails (known issues: the cause was not found) |
| d55fa90 | finished in 18.8 min, below | |

## Result (d55fa90)

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 67,441.8 (-22.5%) | | pass (limit 69,589.4) |
| standard-cell leakage at typical, OpenSTA report_power (nW) | 77,931.8 | 59,765.4 (-23.3%) | | listed, not judged |
| func setup WNS, slow (ps) | 85.687 | 85.687 | 0.386 | pass |
| debug setup WNS, slow (ps) | 334.944 | 334.946 | 0.007 | pass |
| setup TNS, slow, both modes | 0 | 0 | 0 | pass |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | pass |
| slew, capacitance and fanout pins violating in the result but not in the start, every mode and corner | | 0 | | pass |
| standard-cell area (um2) | 3,982.7 | 3,982.7 | | pass |
| placement and routing (sign-off) | pass | pass | | pass |
| frozen: ports, logic, pins, outline | | 4 of 4 items | | pass |
| equivalence with the synthesized netlist | | 6 of 6 items | | pass |
| runtime | | 18.8 min | | pass |

All 28 judged bars pass, and sign-off's timing, placement, routing, frozen and equivalence checks pass. Sign-off's frozen check counts 2,566 cells resized and nothing added, removed, moved or rerouted. SLVT cells went from 3,880 to 2,885 and the SLVT leakage from 67,705.0 to 51,656.5 nW by Liberty (62,302.8 to 47,467.5 nW by OpenSTA).

`anahuac-pwr replay` of the change list (2,567 lines, one round of swaps) gave the same netlist, placement and wires (tests/e2e/same_layout.sh). No noise run of the result's nets was made: the result has no route line, so no net of it was rerouted, and its timing was read on the start's wires.

## Tool figures

The tool's leakage of this run is close to OpenSTA's report_power figure, not to the Liberty one.

| flavour | start (nW) | result (nW) |
|---|---|---|
| SLVT | 62,302.8 | 47,467.5 |
| LVT | 12,925.3 | 9,046.3 |
| RVT | 2,702.0 | 3,249.8 |
| total | 77,930.1 | 59,763.7 (-23.3%) |

Of 30,558 swap candidates, 2,566 were committed and 27,992 left alone (21,583 no_target, 4,636 no_slack, 1,052 memory_guard, 609 clock_network, 112 port_buffer). Two batches did not settle in their 40 passes and were split: a loose batch of 828 swaps into halves of 414, and a tight batch of 300 into halves of 150.

| stage | seconds |
|---|---|
| check | 81 |
| extract and snapshot | 202 |
| closing round (selection of every swap, confirmed in the session) | 714 |
| its verify | 125 |
| finish | 3 |
| stages together | 1,125 (the run took 18.8 min) |

## What is left out

Resizes, buffer removals and hold-cell removals are not used on the core in this configuration, since each needs a reroute. The first recovery, which rerouted, reached -34.7% but missed both WNS bands (runs/core/recovery1).
