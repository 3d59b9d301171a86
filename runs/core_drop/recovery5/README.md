# Drop recovery 5: the release chain on the mended start

`make release-core_drop GATE=scripts/memory_gate.sh` in a clean clone of 669b0cf with an empty HOME, on the drop's start of runs/core_drop/start (mended RTL, 1320 ps), with the settings, timing bands and DRC bands of runs/core_drop/noise. The clone's build/flow/core_drop and build/start/core_drop pointed at the start's own databases, so the flow step found the start package up to date and did not run. A CI run shared the machine for about the first 27 minutes (the judge of the start and the start of the recovery); no other full-size run did.

The recovery passes 28 of 28 bars, replay, frozen, equivalence and the no-edit check. The DRC comparison fails on three stock rules. The chain took 10,656 s (177.6 min), none of it at the memory gate, and ended with status 2, from the DRC comparison alone.

## Bars

The change list is line for line that of runs/core_drop/recovery4, start line included, the tool and start being the same, and every judged figure is the same (bars.tsv, figures.tsv).

| bar | start | result | limit or band |
|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 65,874.9 | 40,514.7 (-38.5%) | 52,699.9 |
| func setup WNS, slow (ps) | 81.2953 | 81.5438 | 81.2820 (band 0.0133) |
| debug setup WNS, slow (ps) | 494.2861 | 494.3049 | 494.2861 (band 0) |
| fast hold WNS (ps) | 6.8421 | 7.1253 | violations and TNS band 0 |
| standard-cell area (um2) | 4,279.1 | 4,265.6 | not larger |

Setup TNS, hold violations and hold TNS stayed 0 in both modes, and no slew, capacitance or fanout pin was added.

## What the tool did

Both reroute rounds were committed, each after the victim screen stopped its ECO once (9 edits left alone in round 1, 1 in round 2), as in recovery 4. The change list has 4,077 lines. The recovery took 72.2 minutes with no wait at the gate, against 65.3 gate-free minutes in recovery 4.

## Checks of the result

| check | outcome |
|---|---|
| replay | 4,076 lines in 5 rounds, 30.5 min; same netlist, placement and wires (same_layout, 4 s) |
| frozen and equivalence | pass (67 s) |
| hold-cell table | the same as recovery 4's hold_cells.tsv, row for row: 2 of the 270 hold cells removed |
| no-edit reroute of the result's 493 nets | passes: func setup WNS 81.4611 ps (limit 81.2820), debug 494.3020 ps (limit 494.2861), fast hold WNS 7.0885 ps with no violation; every timing, electrical and area bar inside its band, and the leakage bar fails as it must for a no-edit run (bars_noise.tsv) |
| DRC comparison | fails on GATE.S.1, M4.S.3 and V5.M6.AUX.2, the same table as recovery 4; sign-off's drc check passes on the start and the result (drc_compare.tsv) |

    die	GATE.S.1	count	22	33	11	0	22	22	fail
    die	M4.S.3	count	21	24	3	2	19	23	fail
    die	V5.M6.AUX.2	count	4001	4032	108	11	3990	4012	fail

GATE.S.1 is the stack of 11 markers across the half-site filler FILLER_74_386 that runs/core_drop/recovery4 traced.

The three new M4.S.3 markers lie at two places (m4_s3_trace.tsv, written by `scripts/gds/shape_trace.py` from the flow's 6_final.def, the result's DEF and the release's list of rerouted nets, with shape VIA34 and radius 0.12 um). At each, a rerouted net (net7049, net6566) has a VIA34 whose M4 pad ends tip to tip, on the adjacent M4 track, with the M4 pad of a VDD via stack (VIA34_1_2_58_52 under VIA45_1_2_58_58) that the start has too. net7049 had no VIA34 there in the start, and its pad now ends 1 nm from the stack's. net6566's VIA34 lies 36 nm west of where the start had it, so that its pad, which ran beside the stack's for 41 nm, now overlaps it by 5 nm at the tips. M4.S.3 asks 40 nm between the tips of M4 shapes on adjacent tracks. It is a wire rule that the technology LEF does not give the router, which is why it is among the stock rules.

The via census (via_census.tsv, `scripts/gds/via_census.py`) counts 2 more V5 cuts on the 493 rerouted nets and 26 more on other nets, 28 in all against 31 more V5.M6.AUX.2 markers, so the rule again follows the signal V5 cuts nearly one for one (runs/core_drop/fix1), and most of them lie on nets that the router's repair took up around the edits. 87 of the rerouted nets reach a higher routing layer than in the start.

Step times and every gated command's wait and peak memory are in times.tsv and memory.tsv.
