# L2 release run

`make release-l2 GATE=scripts/memory_gate.sh` ran once, from a clean clone of 005f336 with an empty build folder and an empty HOME. The release runs of the core and of the drop started at the same minute in clones of their own and shared the machine and its memory gate. The run took 9,434 s (157.2 min) from the first step to the last and ended with status 2, from the DRC comparison alone.

## Steps

| step | seconds | of it at the memory gate | outcome |
|---|---|---|---|
| freeze check | 0 | | inputs match runs/l2/frozen.sha256 |
| stock flow and start package | 1,792 | 0 | |
| judge of the start | 130 | 0 | func WNS 52.4501 ps and leakage 71,058.0 nW, as runs/l2/start |
| recovery | 3,726 | 2,465 | 21.0 gate-free minutes, -20.0% |
| replay | 1,688 | 1,261 | same netlist, placement and wires (same_layout, 1 s) |
| judge of the result | 179 | 0 | 15 of 15 bars pass (bars.tsv, compare 0 s) |
| frozen and equivalence | 26 | 0 | frozen 4 of 4, equiv 6 of 6 |
| hold-cell table | 32 | | 1 of 42 hold cells removed (hold_cells.tsv) |
| no-edit reroute of the result's 429 nets | 814 | 420 | every bar but leakage inside its band (bars_noise.tsv) |
| its judgement | 183 | 0 | |
| DRC of the start | 380 | 0 | |
| DRC of the result | 481 | 0 | |
| DRC comparison | 2 | | fails on four stock rules (drc_compare.tsv) |

The waits are the gate's own record of each gated command. Without them the run took 5,288 s (88.1 min). The recovery's waits came from the core's and the drop's stages, which held the gate with estimates of 26 to 32 GB, while the L2's own stages never used more than 15.6 GB (below).

## Result

The recovery's change list is line for line that of runs/l2/recovery3 below the start line, whose checksum differs because the rebuilt start database differs in bytes. Its figures are the same: judged leakage 71,058.0 to 56,836.3 nW (-20.01%, limit 56,846.4), func setup WNS 52.4501 to 52.8584 ps, fast hold WNS 6.785 to 3.122 ps with no violation, area 1,856.1 to 1,837.4 um2, one hold cell removed at tag-RAM pins, delivered 12.4 to 27.5 ps above its prediction. Both rounds were stopped once by the victim screen and then committed with no back-out pass. The no-edit reroute moved func setup WNS to 52.5974 ps.

The DRC comparison fails exactly as for recovery 3:

    FAIL die/M1.S.6: 267 markers, outside 261 to 265 (start 263, band 2)
    FAIL die/M4.S.4: 4 markers, outside 3 to 3 (start 3, band 0)
    FAIL die/M4.S.5: 418 markers, outside 398 to 410 (start 404, band 6)
    FAIL die/V5.M6.AUX.2: 3198 markers, outside 3160 to 3164 (start 3162, band 2)

So this run does not make a release of the L2.

## Memory

The gate recorded each gated command's peak resident memory:

| command | estimate (GB) | peak (GB) |
|---|---|---|
| stock flow | 14 | 7.7 |
| judge (each of three) | 12 | 3.2 |
| tool: extraction of the start | 26 | 14.9 |
| tool: apply of a round, with its reroute and extraction | 28 | 15.6 |
| tool: verify | 4 | 1.5 |
| tool: replay of a round | 28 | 8.8 |
| frozen and equivalence | 8 | 1.2 |
| DRC of one database | 4 | 1.2 |
