# Second recovery of the core start, with the measured guards

The second full-size recovery ran on the core start with the guards, noise allowance and bands that the noise runs gave (runs/core/noise): setup_noise_ps 12, hold_noise_ps 10, setup_guard_ps 21, hold_guard_ps 13, setup_wns_band_ps {func 0.386 debug 0}, both TNS bands 0. It was judged like the first, and by `signoff run signoff/core.toml --only frozen,equiv`. figures.tsv and bars.tsv come from the judge of bf158a5, run again on the result's sign-off folder with the sta step alone (`make judge-figures SIGNOFF=build/run/core-B/judge-result/signoff`) and compared with the frozen bands of runs/core/noise. That judge takes leakage from the typical Liberty, and the first judgement's figure, OpenSTA's report_power, is kept in the table.

## First attempt (e7483e1)

The recovery stopped in round 1's propose after 14.2 minutes, exit 2: "edits still fail after 40 passes of giving up". With the wider floors, the first loose batch of about 900 swaps and downsizes did not settle in the 40 passes that selection allows a batch, and the stage failed. The result was the start. Fix that followed (53abced): a batch that has not settled after its passes is given up whole, since the state before it met every target, and selection goes on.

## Second attempt (53abced)

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 71,096.4 (-18.3%) | | fail (limit 69,589.4) |
| standard-cell leakage at typical, OpenSTA report_power (nW) | 77,931.8 | 62,900.6 (-19.3%) | | listed, not judged |
| func setup WNS, slow (ps) | 85.687 | 85.687 | 0.386 | pass |
| debug setup WNS, slow (ps) | 334.944 | 334.946 | 0.007 | pass |
| setup TNS, slow, both modes | 0 | 0 | 0 | pass |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | pass |
| slew, capacitance and fanout pins violating in the result but not in the start, every mode and corner | | 0 | | pass |
| standard-cell area (um2) | 3,982.7 | 3,982.7 | | pass |
| placement and routing (sign-off) | pass | pass | | pass |
| frozen: ports, logic, pins, outline | | 4 of 4 items | | pass |
| equivalence with the synthesized netlist | | 6 of 6 items | | pass |
| runtime | | 66.5 min | | pass |

27 of 28 judged bars pass. Leakage misses the 20% by 1,507 nW by Liberty (555 nW by OpenSTA's figure). Sign-off's frozen check counts 2,104 cells resized and nothing added, removed, moved or rerouted, since only the closing round's swaps survived.

| round | outcome |
|---|---|
| 1 | 1,686 edits (1,553 swaps, 98 resizes, 35 removals), tool leakage 65,110.7 nW (-16.4%); reverted: instruction_cache.held_data[3]/D in debug at the slow corner fell to 334.155 ps against its limit of 334.944 ps, with no edit in reach |
| 2 | 1,670 edits, 1,606 of them the same as round 1's; reverted on the same endpoint at 334.154 ps |
| closing | 2,104 swaps committed, tool leakage 62,898.9 nW (-19.3%) |

That endpoint ends the debug mode's worst path, a 1.2 ns max-delay crossing from clk_bus to dbg_clk. In a session on each state, the path's cells and masters were unchanged, none of its nets was in the round's route line and no edit was on any of its nets; the load of two of its nets grew (20.08 to 20.17 fF and 0.740 to 0.754 fF), which points to coupling to rerouted neighbours. The same endpoint lost 0.61 ps in the first recovery and gained 0.1 ps in both noise runs. The band of 0.007 ps leaves no room for that, and with no edit in reach the tool reverts the whole round, as the specification asks. Round 2 then proposed nearly the same edits and failed alike.

Selection also lost edits to unsettled batches: in the closing round a loose batch of 815 swaps kept none after 40 passes, and another kept 475. The fix that followed (89ff4dc): such a batch goes back to the queue in halves, and the core is recovered by swaps alone (max_reroute_rounds 0), which keep every wire (runs/core/recovery3).

`anahuac-pwr replay` of the change list (2,105 lines, one round of swaps) gave the same netlist, placement and wires (tests/e2e/same_layout.sh). No noise run of the result's nets was made, because the result has no route line and so no rerouted net.

| stage | seconds |
|---|---|
| check, extract and snapshot | 281 |
| propose, ECO and verify, round 1 | 1,530 |
| propose, ECO and verify, round 2 | 1,549 |
| closing round and its verify | 618 |
| finish | 3 |
| stages together | 3,981 (the run took 66.5 min) |
