# Release run of the core after the drop

`make release-core_drop GATE=scripts/memory_gate.sh` ran once, from a clean clone of 005f336 with an empty build folder and an empty HOME, beside the release runs of the release-1 core and of the L2 in clones of their own (runs/core/release, runs/l2/release). It took 14,591 s (243.2 min), 2,570 s of it at the memory gate, and ended with status 2, from the DRC comparison and from the no-edit check's thin func WNS band.

| step | seconds | of it at the memory gate | outcome |
|---|---|---|---|
| freeze check | 0 | | inputs match runs/core_drop/frozen.sha256 |
| stock flow and start package | 4,094 | 0 | |
| judge of the start | 580 | 0 | func WNS 85.5370 ps and leakage 95,980.7 nW, as runs/core_drop/start |
| recovery | 5,960 | 2,570 | 56.5 gate-free minutes, -26.7% |
| replay | 533 | 0 | same netlist, placement and wires (same_layout, 4 s) |
| judge of the result | 691 | 0 | 28 of 28 bars pass (bars.tsv) |
| frozen and equivalence | 61 | 0 | frozen 4 of 4, equiv 6 of 6 |
| hold-cell table | 1 | | none of 287 hold cells removed (hold_cells.tsv) |
| no-edit reroute of the result's 310 nets | 865 | 0 | |
| its judgement | 676 | 0 | func setup WNS 85.5318 ps, past its band (bars_noise.tsv) |
| DRC of the start | 575 | 0 | |
| DRC of the result | 549 | 0 | |
| DRC comparison | 2 | | fails on three stock rules (drc_compare.tsv) |

The recovery waited 2,042 s for the gate before round 1's back-out pass, while the core's and the L2's stages held it. That pass gave up swaps alone, so its ECO then took 1.2 s, but an apply stage is reserved its full estimate whatever it holds. The flow took 4,094 s with two other stock flows on the machine for most of its time.

## Result

The change list is line for line that of runs/core_drop/recovery1 below the start line, and every judged figure is the same: leakage 95,980.7 to 70,313.2 nW (-26.7%, limit 76,784.5), func setup WNS 85.5370 to 85.5367 ps (band 0.0038), debug 353.0051 to 353.0173 ps, fast hold WNS 10.3082 to 10.5008 ps with no violation. Round 1 was stopped once by the victim screen, then failed and was reverted after one back-out pass, round 2 kept 2,601 edits and the closing round 1,621 swaps.

The no-edit reroute of the result's nets took func setup WNS to 85.5318 ps, 0.0052 ps below the start, exactly as the no-edit check of recovery 1 did. Under the rule of the plan's third design review this is a thin band, recorded and neither passing nor failing the result. The release script counts it as a failed step, so the target's status says so too.

The DRC comparison fails as for recovery 1:

    FAIL die/M1.S.2: 517 markers, outside 518 to 522 (start 520, band 2)
    FAIL die/V1.S.4: 4937 markers, outside 4938 to 4944 (start 4941, band 3)
    FAIL die/V5.M6.AUX.2: 4089 markers, outside 4025 to 4053 (start 4039, band 14)

So this run does not make a release of the drop.

## Memory

| command | estimate (GB) | peak (GB) |
|---|---|---|
| stock flow | 14 | 11.1 |
| judge (each of three) | 12 | 7.0 |
| tool: extraction of the start | 28 | 25.9 |
| tool: apply of a round, with its reroute and extraction | 32 | 27.3 |
| tool: verify | 4 | 2.5 |
| tool: replay of a round | 32 | 13.2 |
| frozen and equivalence | 8 | 1.9 |
| DRC of one database | 4 | 2.1 |

## Release run on the start of the mended RTL (669b0cf)

`make release-core_drop GATE=scripts/memory_gate.sh` ran at 669b0cf from a clean clone with an empty HOME, on the start of runs/core_drop/start. The clone's build/flow/core_drop and build/start/core_drop pointed at the start's own databases, so the stock flow did not run in this chain. Its figures and checks are recorded in runs/core_drop/recovery5.

| step | seconds | status |
|---|---|---|
| freeze check | 1 | 0 |
| flow (start package up to date) | 0 | 0 |
| judge of the start | 703 | 0 |
| recovery | 4,330 | 0 |
| replay | 1,832 | 0 |
| same layout | 4 | 0 |
| judge of the result | 714 | 0 |
| bars | 0 | 0 |
| frozen and equivalence | 67 | 0 |
| hold-cell table | 87 | 0 |
| no-edit reroute of the result's 493 nets | 947 | 0 |
| its judgement | 646 | 0 |
| its bars | 0 | 0 |
| DRC of the start | 653 | 0 |
| DRC of the result | 670 | 0 |
| DRC comparison | 2 | 2 |
| all | 10,656 | |

No command waited at the memory gate. The recovery passes 28 of 28 bars at -38.5%, and the no-edit check passes. The chain ended with status 2 from the DRC comparison alone, on GATE.S.1 (33 against 22), M4.S.3 (24 against up to 23) and V5.M6.AUX.2 (4,032 against up to 4,012). So 669b0cf is not a release of the drop.
