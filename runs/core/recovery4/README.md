# Fourth recovery of the core start: reroute rounds behind the victim screen

The fourth full-size recovery ran on the frozen core start with the release configuration, blocks/core/anahuac.cfg at 2ada4d9: two reroute rounds, the guards and noise allowance of runs/core/noise (setup_noise_ps 12, hold_noise_ps 10, setup_guard_ps 21, hold_guard_ps 13) and the frozen band table runs/core/noise/bands.tsv through bands_table, so the tool and the judge held each figure to the same band (func WNS 0.3858 ps, debug WNS 0.0073 ps, every TNS and hold band 0). It is the first run with the near-critical endpoints and the victim screen. The result was judged with the judge of bf158a5 against the start's judgement with the same judge, and compared with the frozen bands (bars.tsv, figures.tsv).

## Result

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 57,141.9 (-34.3%) | | pass (limit 69,589.4) |
| standard-cell leakage at typical, OpenSTA report_power (nW) | 77,931.8 | 49,796.2 (-36.1%) | | listed, not judged |
| func setup WNS, slow (ps) | 85.6870 | 85.6872 | 0.3858 | pass |
| debug setup WNS, slow (ps) | 334.9442 | 334.9404 | 0.0073 | pass |
| setup TNS, slow, both modes | 0 | 0 | 0 | pass |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | pass |
| new slew, capacitance or fanout pins, every mode and corner | | 0 | | pass |
| standard-cell area (um2) | 3,982.7 | 3,972.5 | | pass |
| sign-off timing, placement, routing | pass | pass | | pass |
| frozen: ports, logic, pins, outline | | 4 of 4 items | | pass |
| equivalence with the synthesized netlist | | 6 of 6 items | | pass |
| runtime | | 42.9 min | | pass |

All 28 judged bars pass, and sign-off's timing, placement, routing, frozen and equivalence checks pass. SLVT cells went from 3,880 to 2,342 and the SLVT leakage from 67,705.0 to 42,079.0 nW. The debug WNS endpoint moved by 0.0038 ps, inside its band of 0.0073 ps; the func WNS endpoint did not move.

## Rounds

| round | outcome |
|---|---|
| 1 | 3,132 edits kept, no back-out pass; the guide check stopped the first ECO once and 7 edits were left alone with victim_guides |
| 2 | 326 edits kept, no back-out pass; the guide check stopped the first ECO once and 3 edits were left alone |
| closing | 242 swaps kept |

| move | committed | backed out | left alone |
|---|---|---|---|
| Vt swap | 3,526 | 0 | 27,032 |
| downsize | 83 | 0 | 30,475 |
| buffer removal | 91 | 0 | 2,680 |
| hold-cell removal (the tool's remove_hold) | 0 | 0 | 4 |

No candidate was backed out or reverted. Left alone by reason: no_target 37,872, dont_use 12,589, no_slack 4,111, clock_network 1,574, victim_window 1,352, memory_guard 1,175, electrical 671, port_buffer 336, superseded 332, macro_pin 136, victim_net 25, victim_guides 10, not_reached 8.

Snapshot found 18 near-critical endpoints in func at the slow corner and 19 in debug, none in either fast hold scene, with 200 victim nets (145 and 55) whose start wire occupies 4,812 gcells. The screen cost little leakage: two dry runs of the screen's code just before it was merged, with the screen on and off, proposed 2,706 edits worth 18,167 nW in round 1 with the screen and 2,272 worth 14,115 nW without it, since the removals it keeps out no longer take slack that swaps then use.

| stage | seconds |
|---|---|
| check | 64 |
| extract and snapshot | 169 |
| round 1: propose, guide stop, ECO, verify | 472 + 7 + 568 + 76 |
| round 2: propose, guide stop, ECO, verify | 261 + 8 + 588 + 71 |
| closing round and its verify | 217 + 69 |
| finish | 2 |
| stages together | 2,572 (the run took 42.9 min) |

## Hold cells

scripts/noise/hold_table.tcl takes as hold cells the removal candidates on hold-limited paths of the start: the worst fast hold slack through the cell under 50 ps and under a tenth of its worst slow setup slack. Of 2,419 removal candidates 249 are hold cells by that rule, among them all 88 hold buffers that the stock flow's repair inserted. Five were removed, all of them the flow's hold buffers in front of the data-cache tag RAMs' write-data pins (hold8281, hold8283, hold8297, hold8303, hold8305). The rest were left alone: 85 macro_pin, 54 memory_guard, 42 no_slack, 39 victim_window, 19 electrical, 3 superseded and 2 victim_net. hold_cells.tsv gives each removed cell's endpoints in both modes with their fast hold slack at the start, as predicted and as delivered, for example:

| cell | endpoint (func and debug alike) | start (ps) | predicted (ps) | delivered (ps) |
|---|---|---|---|---|
| hold8281 | data_cache tag_ram way 2, wd_in[4] | 44.724 | 31.614 | 32.295 |
| hold8297 | data_cache tag_ram way 2, wd_in[2] | 44.077 | 30.747 | 33.929 |
| hold8303 | data_cache tag_ram way 2, wd_in[13] | 45.472 | 32.072 | 35.002 |

Over the 40 endpoint rows delivery was better than prediction by 0.68 to 3.21 ps (1.87 ps on average), and the worst delivered slack is 32.3 ps. The prediction is on the safe side by construction: hold gets no credit for the delay that the merged net's larger load adds to the driver, and the removal's cost is taken on the worst path through it. The tool does nothing with the difference except keep it as margin; a removal whose delivered slack fell under its floor less the noise allowance would be backed out by cause after the reroute.

The tool's own move name remove_hold marks only removals whose chain's hold cost exceeds the room, so these five appear as `remove` in report.tsv, and the four remove_hold candidates were left alone with no_slack. The known issues list this.

## Replay, noise check and DRC

`anahuac-pwr replay` of the change list (3,711 lines, three rounds) took 14.4 min and gave the same netlist, placement and wires (tests/e2e/same_layout.sh).

A no-edit reroute of the start on the result's 217 route-line nets (13.9 min) was judged with the same frozen bands (bars_noise.tsv). Every timing, electrical and area bar stays inside its band: func WNS 85.6872 ps, debug WNS 334.9375 ps against its limit of 334.9369 ps, which uses 0.0067 of the 0.0073 ps band. Its leakage bar fails only because a no-edit run keeps the start's leakage.

The result was streamed to GDS by the flow's own method and run through sign-off's DRC deck (`make drc`, runs/core/drc). Sign-off's drc check passes (3 of 3 items). Swept over the whole die, the deck finds 37,771 markers against the start's 37,762; the counts moved only in stock wire rules that sign-off does not judge (V5.M6.AUX.2 3,821 to 3,835, V1.S.4 +1, and M4.S.3, M4.S.4, M5.S.5 fewer), and `make drc-compare` fails it on 13 findings of markers at new places in M4.S.3, M4.S.4, M4.S.5 and V5.M6.AUX.2. A no-edit reroute of the start fails the same comparison in the same rules, so these are the router's and not the edits' (known issues).

## What is left out

No back-out pass and no DRT-1231 stop happened in this run; the loop run records a back-out pass (runs/core/loop).
