# Drop recovery 1: the first recovery of the core after the netlist drop, as it came out

`make recover-core_drop GATE=scripts/memory_gate.sh` on the drop's start (runs/core_drop/start) with the tool of 5dd3386, the one of the L2's third recovery, and blocks/core/anahuac_drop.cfg at that commit: the drop's own noise settings, coupling spreads and frozen bands (runs/core_drop/noise), the derived memory guard, and the release settings otherwise (two reroute rounds, victim screen on). Nothing was changed for the drop.

## Bars

28 of 28 bars pass (bars.tsv, judged figures in figures.tsv).

| bar | start | result | limit or band |
|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 95,980.7 | 70,313.2 (-26.7%) | 76,784.5 |
| func setup WNS, slow (ps) | 85.5370 | 85.5367 | 85.5332 (band 0.0038) |
| debug setup WNS, slow (ps) | 353.0051 | 353.0173 | 352.9120 (band 0.0931) |
| fast hold WNS, func and debug (ps) | 10.3082 | 10.5008 | violations and TNS band 0 |
| standard-cell area (um2) | 4,377.3 | 4,371.0 | not larger |

Setup TNS, hold violations and hold TNS stayed 0 in both modes, and no slew, capacitance or fanout pin was added. Cells went from 35,408 to 35,366.

## What the tool did

Snapshot marked 1 func and 4 debug setup endpoints and no hold endpoint, with 55 victim nets.

Round 1 was reverted. Its state left pipeline.minstret[63]/D, the func WNS endpoint, at 85.532 ps against its held-to value of 85.533 ps, the start's WNS less the band of 0.0038 ps. The back-out pass gave up the swaps on its worst path and left the endpoint where it was, so nothing was in reach and the round was reverted. Round 2 kept 2,601 edits with no back-out, and the closing round kept 1,621 swaps. The change list has 4,039 swaps, 141 resizes and 42 removals. None of the start's hold cells was removed (110 were kept for slack, 101 for electrical limits, 36 for the memory guard, 26 for victim windows).

The run took 126.4 minutes, 53.0 of them at the memory gate, so 73.4 minutes of work, on a machine that also ran the core's recovery and noise runs and the L2's checks. The two proposes took 12.5 and 18.2 minutes, against 12.3 for the dry proposal of the noise runs on a quieter machine.

## Checks of the result

| check | outcome |
|---|---|
| frozen and equivalence (`signoff run signoff/core_drop.toml --only frozen,equiv`) | pass (56 s) |
| replay (`make replay-core_drop`) | same netlist, placement and wires (853 s) |
| no-edit reroute of the result's nets (`make noise-core_drop NETS=build/run/core_drop/result_nets.txt`) | the 310 nets of the route lines rerouted on the start with no edit (12.6 min): func setup WNS 85.5318 ps, 0.0052 ps below the start and past its band of 0.0038 ps, so the band from the three noise runs was too narrow, which is recorded as a failure of the band (bars_noise.tsv) |
| DRC (`make drc`, then `make drc-compare` against runs/core_drop/noise/drc_bands.tsv) | fail: three stock rules outside their bands, M1.S.2 (517 against 518 to 522) and V1.S.4 (4,937 against 4,938 to 4,944) below them and V5.M6.AUX.2 (4,089 against 4,025 to 4,053) above; no other rule at a new place (drc_compare.tsv) |

## Hold cells

hold_cells.tsv was written afterwards by scripts/noise/hold_table.tcl on this run with its closing state (`HOLD_CONFIG=blocks/core/anahuac_drop.cfg HOLD_RUN=build/run/core_drop/recover HOLD_RESULT=build/run/core_drop/recover/closing`, at 005f336; the script reads the run's files only). It counts the start's 287 hold cells, and none was removed: 110 were left alone for slack, 101 for electrical limits, 36 for the memory guard, 26 for victim windows, 9 were not reached by a proposal, 4 were superseded and 1 was on a victim net. With no removal, the table has no predicted or delivered slack.
