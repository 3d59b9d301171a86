# Core recovery 9: the release chain on the mended start

`make release-core GATE=scripts/memory_gate.sh` in a clean clone of ccea8e6 with an empty HOME, on the release-1 start of runs/core/start (mended RTL, 1280 ps), with the settings, timing bands and DRC bands of runs/core/noise. The clone's build/flow/core and build/start/core pointed at the start's own databases, so the flow step found the start package up to date and did not run. The drop's recovery, its replay and DRC, and a CI run shared the machine.

The recovery passes 28 of 28 bars, replay, frozen and equivalence. Two checks fail: the no-edit reroute of the result's nets took debug setup WNS 0.2 fs past its band, and the DRC comparison fails on V1.S.4 by one marker. The chain took 13,565 s (226.1 min), 3,453 s of it at the memory gate, and ended with status 2.

## Bars

| bar | start | result | limit or band |
|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 70,468.4 | 42,679.0 (-39.4%) | 56,374.7 |
| func setup WNS, slow (ps) | 74.5355 | 74.6245 | 74.5355 (band 0) |
| debug setup WNS, slow (ps) | 405.2895 | 405.2870 | 405.2858 (band 0.0037) |
| fast hold WNS (ps) | 7.7094 | 7.7066 | violations and TNS band 0 |
| standard-cell area (um2) | 3,960.5 | 3,947.9 | not larger |

Setup TNS, hold violations and hold TNS stayed 0 in both modes, and no slew, capacitance or fanout pin was added (bars.tsv, figures.tsv).

## What the tool did

Both reroute rounds were committed. Round 1 kept 2,776 edits and backed out 8 in one pass (5 route nets, 3 given the checkpoint's wire). Round 2 kept 872 and backed out 9 in one pass. The closing round kept 373 swaps. The change list has 3,796 swaps, 164 resizes and 95 removals. The recovery took 107.5 minutes, 35.6 of them at the gate, so 71.9 minutes of work.

## Checks of the result

| check | outcome |
|---|---|
| replay | same netlist, placement and wires (1,749 s) |
| frozen and equivalence | pass (60 s) |
| hold-cell table | 1 of the 241 hold cells removed (place7477, in front of the divider's registers), delivered fast hold 16.8 to 29.1 ps above prediction over 128 endpoint rows; left alone 106 electrical, 87 victim_window, 33 no_slack, 10 memory_guard, 2 not_reached, 2 superseded (hold_cells.tsv) |
| no-edit reroute of the result's 350 nets | fails: debug setup WNS 405.2856 ps against its limit of 405.2858 ps; every other timing, electrical and area bar inside its band, and the leakage bar fails as it must for a no-edit run (bars_noise.tsv) |
| DRC comparison | fails on V1.S.4 alone; sign-off's drc check passes on the result (drc_compare.tsv) |

    die	V1.S.4	count	4554	4556	3	1	4553	4555	fail
    die	V5.M6.AUX.2	count	3866	3868	12	10	3856	3876	pass
    die	M4.S.5	count	1068	1040	68	40	1028	1108	pass

V1.S.4 gained markers at three new places (x 18.52, y 55.98; x 9.70, y 12.35; x 92.43, y 91.19 um) and lost one. V5.M6.AUX.2 rose by 2, inside its band of 10.

The three new places were traced afterwards in the start's and the result's DEF files (v1_s4_trace.tsv, written by `scripts/gds/shape_trace.py` from the flow's 6_final.def, the result's result.def and the release's list of rerouted nets, with shape VIA12 and radius 0.06 um). At each, a net that the tool rerouted (_13204_, net7986, net6320) has a V1 cut 36 nm from an untouched net's V1 cut in both x and y, one M2 track over from where the start had it (or, for _13204_, where the start had no cut). Two 18 nm cuts at that offset are 25.5 nm apart at their corners, and the deck's V1.S.4 asks 27 nm when one cut has a 5 nm M2 end cap and the other has none. The technology LEF of the platform asks only 18 nm between V1 cuts, so the detailed router took that offset as legal, and the markers come from the new wire of rerouted nets. The marker that went away was not traced.

The no-edit check holds the rerouted nets' wire to the same debug band as the recovery. The dry proposal's noise run moved debug setup WNS by 3.7 fs, and the reroute of this result's 350 nets moved it by 3.9 fs, so the band drawn from three runs of 283 nets is thinner than the spread of a larger set of nets.

Step times and every gated command's wait and peak memory are in times.tsv and memory.tsv.
