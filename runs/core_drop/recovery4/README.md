# Drop recovery 4: the first recovery on the mended start

`make recover-core_drop GATE=scripts/memory_gate.sh` in the main checkout at 399e3d7, on the drop's start of runs/core_drop/start (mended RTL, 1320 ps), with the settings and bands of runs/core_drop/noise, then `make replay-core_drop`, `signoff run --only frozen,equiv` on the result, the hold-cell table (scripts/noise/hold_table.tcl), and `make drc` on the result compared with the start's sweep of the noise runs (`make drc-compare`). It ran beside the release-1 core's release chain and a CI run. This is not a release run from a clean clone; none was made on this start.

28 of 28 bars pass (bars.tsv, figures.tsv). The DRC comparison fails on three stock rules (drc_compare.tsv).

## Bars

| bar | start | result | limit or band |
|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 65,874.9 | 40,514.7 (-38.5%) | 52,699.9 |
| func setup WNS, slow (ps) | 81.2953 | 81.5438 | 81.2820 (band 0.0133) |
| debug setup WNS, slow (ps) | 494.2861 | 494.3049 | 494.2861 (band 0) |
| fast hold WNS (ps) | 6.8421 | 7.1254 | violations and TNS band 0 |
| standard-cell area (um2) | 4,279.1 | 4,265.6 | not larger |

Setup TNS, hold violations and hold TNS stayed 0 in both modes, and no slew, capacitance or fanout pin was added.

## What the tool did

Both reroute rounds were committed. Round 1 kept 3,293 edits and backed out 20 in one pass (35 route nets, 6 given the checkpoint's wire). Round 2 kept 546 and backed out 7 in one pass. The closing round kept 158 swaps. The change list has 3,686 swaps, 310 resizes and 48 removals. The recovery took 103.4 minutes, 38.1 of them at the memory gate, so 65.3 minutes of work.

## Checks of the result

| check | outcome |
|---|---|
| replay | 4,076 lines in 5 rounds, 36.2 min; same netlist, placement and wires |
| frozen and equivalence | pass (frozen 4 of 4, equiv 6 of 6) |
| hold-cell table | 2 of the 270 hold cells removed, delivered fast hold 0.16 to 23.4 ps above prediction over 960 endpoint rows; left alone 104 victim_window, 79 electrical, 56 no_slack, 18 memory_guard, 8 not_reached, 3 superseded (hold_cells.tsv) |
| no-edit reroute of the result's nets | not run |
| DRC comparison | fails on GATE.S.1, M4.S.3 and V5.M6.AUX.2; sign-off's drc check passes on the result |

    die	GATE.S.1	count	22	33	11	0	22	22	fail
    die	M4.S.3	count	21	24	3	2	19	23	fail
    die	V5.M6.AUX.2	count	4001	4032	108	11	3990	4012	fail

GATE.S.1 markers come in stacks of 11 at one place. The start has two such places and the result three. The new one, at x 22.88 um, y 22.12 to 22.43 um, lies across the half-site filler FILLER_74_386 between place7127 and _50477_, which the change list swaps from BUFx2 LVT to RVT and resizes from INVx2 to INVx1, and the fill step then gives the filler the RVT flavour. The tool does not check this rule, which lies in the cells' own gate layer, so a resize or swap beside a half-site gap can add such a stack. V5.M6.AUX.2 rose by 31 against a band of 11, as it rose by 22 to 88 in the recoveries of the drop's start before the mend (runs/core_drop/recovery1, recovery2).
