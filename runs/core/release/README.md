# Release chain of the core from a clean clone

We cloned the repository at 3c0ed08 into an empty folder with a build folder of its own and ran the core's stock flow there with the freeze check first (`scripts/freeze.sh core --check`, then `make start-core`). The freeze check passed, and the flow took 52 minutes (3,137 s by its own log, 8 cores, beside other full-size runs). It rebuilt the start with the same netlist, placement and wires as the frozen start (tests/e2e/same_layout.sh), and its extraction equals the frozen start's SPEF line for line below the header. The database file differs in bytes only, so change lists of this start name another checksum.

The clone was then brought to df2601e (`git pull`, which changed no input of the flow) and `make release-core` ran the rest with a memory gate (`GATE=memrun`, which waits until the step's memory is free). It found the start package up to date, so its flow step only waited for memory. Step times include the gate's waits, since two other full-size runs shared the machine.

| step | seconds | outcome |
|---|---|---|
| freeze check | 0 | inputs match runs/core/frozen.sha256 |
| flow (start package up to date; waiting for memory) | 573 | the stock flow itself took 3,137 s before, in the same clone |
| judge of the start | 405 | same figures as runs/core/start (leakage 86,986.7185 nW, func WNS 85.6870 ps) |
| recovery | 2,227 | 37.1 min; the same change list as runs/core/recovery4, line for line below the start line |
| replay | 641 | 3,711 lines in 3 rounds |
| same layout | 2 | same netlist, placement and wires |
| judge of the result | 506 | |
| bars | 0 | 28 of 28 pass (bars.tsv) |
| frozen and equivalence | 43 | frozen 4 of 4, equiv 6 of 6 |
| no-edit reroute of the result's nets | 1,582 | includes about 14 minutes of waiting for memory |
| its judgement | 514 | |
| its bars | 0 | every timing, electrical and area bar inside its band; the leakage bar fails, as it must for a no-edit run (bars_noise.tsv) |
| DRC of the start | 509 | sign-off's drc check passes |
| DRC of the result | 458 | sign-off's drc check passes; 37,771 markers over the whole die against the start's 37,762 |
| DRC comparison | 1 | fails on 13 findings at new places in stock wire rules (M4.S.3, M4.S.4, M4.S.5, V5.M6.AUX.2), as runs/core/recovery4 and a no-edit reroute did (runs/core/drc) |

The release figures match the README's, which come from runs/core/recovery4: judged leakage 86,986.7 to 57,141.9 nW (-34.3%), func WNS 85.6870 to 85.6872 ps, debug WNS 334.9442 to 334.9404 ps, and the no-edit check's debug WNS at 334.9375 ps against its limit of 334.9369 ps.

`make release-core` ended with status 2, from two steps: the script at df2601e counted the no-edit check's leakage bar as a failed step (the check now fails only on another bar), and the DRC comparison failed as above.

## One command from an empty build folder (release 1.0)

`make release-core` at 6677c9b was then run once more from a clean clone with an empty build folder, as one command. Its logs are not kept in this repository; its step times and figures were read from its times.tsv and bars tables at the time:

| step | seconds |
|---|---|
| stock flow and start package | 3,193 |
| judge of the start | 429 |
| recovery | 2,300 |
| replay | 755 |
| judge of the result | 555 |
| frozen and equivalence | 50 |
| no-edit reroute of the result's nets | 807 |
| its judgement | 557 |
| DRC of the start | 549 |
| DRC of the result | 494 |
| all | 9,690 (161.5 min) |

Every figure equalled the README's: judged leakage -34.3%, func WNS 85.6872 ps, debug WNS 334.9404 ps, and the no-edit check's debug WNS at 334.9375 ps against its limit of 334.9369 ps. The target exited non-zero only for the DRC comparison's 13 findings. This run makes 6677c9b release 1.0 of the core.

## Release run of 005f336

`make release-core GATE=scripts/memory_gate.sh` ran once more at 005f336, from a clean clone with an empty build folder and an empty HOME, beside the release runs of the drop and the L2 in clones of their own (runs/core_drop/release, runs/l2/release). It now also writes the hold-cell table, and the gate records each gated command's wait and peak memory. The run took 11,863 s (197.7 min) and ended with status 2, from the DRC comparison alone. The tables of this run are in 005f336/.

| step | seconds | of it at the memory gate |
|---|---|---|
| stock flow and start package | 3,870 | 0 |
| judge of the start | 544 | 0 |
| recovery | 2,896 | 330 |
| replay | 717 | 0 |
| same layout | 3 | 0 |
| judge of the result | 535 | 0 |
| frozen and equivalence | 47 | 0 |
| hold-cell table | 84 | |
| no-edit reroute of the result's 226 nets | 977 | 30 |
| its judgement | 960 | 406 |
| DRC of the start | 615 | 0 |
| DRC of the result | 612 | 0 |
| all | 11,863 | 766 |

The flow took 3,870 s against 3,193 s at release 1.0, since three stock flows shared the machine's 15 cores for their first hour. The recovery took 42.7 gate-free minutes.

The recovery's change list is line for line that of runs/core/recovery6, the tool being the same. Judged leakage went from 86,986.7 to 58,104.1 nW (-33.2%), func setup WNS from 85.6870 to 85.6737 ps, debug from 334.9442 to 334.9407 ps, and fast hold WNS from 10.4566 to 10.4498 ps, with 28 of 28 bars passing (bars.tsv). Both rounds were stopped once by the victim screen and committed with no back-out pass. Replay gave the same netlist, placement and wires, and frozen (4 of 4) and equivalence (6 of 6) passed. The hold-cell table counts 244 hold cells, of which 5 were removed, delivered 0.7 to 3.2 ps above prediction. The no-edit reroute kept every bar but leakage inside its band (func WNS 85.6870 ps, debug 334.9460 ps, bars_noise.tsv).

The DRC comparison fails on one stock rule, as recovery 6 did:

    FAIL die/V5.M6.AUX.2: 3842 markers, outside 3813 to 3829 (start 3821, band 8)

So 005f336 is not a release of the core. Release 1.0 stays 6677c9b.

## Release run on the start of the mended RTL (ccea8e6)

`make release-core GATE=scripts/memory_gate.sh` ran at ccea8e6 from a clean clone with an empty HOME, on the start of runs/core/start. The clone's build/flow/core and build/start/core pointed at the start's own databases, so the stock flow did not run in this chain. Its figures and checks are recorded in runs/core/recovery9.

| step | seconds | status |
|---|---|---|
| freeze check | 0 | 0 |
| flow (start package up to date) | 0 | 0 |
| judge of the start | 558 | 0 |
| recovery | 6,448 | 0 |
| replay | 1,749 | 0 |
| same layout | 3 | 0 |
| judge of the result | 1,106 | 0 |
| bars | 0 | 0 |
| frozen and equivalence | 60 | 0 |
| hold-cell table | 80 | 0 |
| no-edit reroute of the result's 350 nets | 1,385 | 0 |
| its judgement | 850 | 0 |
| its bars | 0 | 1 |
| DRC of the start | 669 | 0 |
| DRC of the result | 655 | 0 |
| DRC comparison | 2 | 2 |
| all | 13,565 | |

The recovery passes 28 of 28 bars at -39.4%. The chain ended with status 2 from two steps: the no-edit check, whose debug setup WNS of 405.2856 ps lies 0.2 fs under its limit of 405.2858 ps, and the DRC comparison, where V1.S.4 has 4,556 markers against a band up to 4,555. So ccea8e6 is not a release of the core.
