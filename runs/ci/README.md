# CI block: start, chain and bar check

placement.png is the placement density of the CI block's start, drawn by blocks/ci/flow/placement_image.tcl: the RAM on the left edge with its pins turned to the logic. bars.tsv is compare.tcl's output for the chain's result, and bars_slow_path.tsv for the result with one path slowed by hand. frozen.sha256 records the start's sources, constraints and flow settings (scripts/freeze.sh ci).

Both runs below are `make ci-e2e` on the working tree on top of e22a7cf, in two fresh clones with a build folder of their own. The second ran inside `.ci/run` with an empty HOME, beside the unit tests and the planted faults. The two stock flows wrote byte-identical start databases.

## Start

The stock flow with the core's settings (slow and fast corners, LVT, RVT and SLVT, repair and RECOVER_POWER on) at a core period of 860 ps:

    SLACK final slow setup WNS 69.4 TNS 0.0 hold WNS 45.5 TNS 0.0
    SLACK final fast setup WNS 239.0 TNS 0.0 hold WNS 15.1 TNS 0.0

| figure (judged) | value |
|---|---|
| func setup WNS, slow | 69.450 ps (8.1% of the period) |
| debug setup WNS, slow | 496.455 ps |
| hold WNS, fast, both modes | 15.094 ps |
| standard cells | 3,002 (590 SLVT, 493 LVT, 1,919 RVT), 375.36 um2 |
| hold buffers of the flow (`hold*`) | 159 |
| utilization, RAM included | 65.0% of a 23.7 x 47.3 um core |
| standard-cell leakage at typical | 8,605.5 nW, of which SLVT 7,003.0 (81%), LVT 1,410.3, RVT 192.1 |

## Chain

| part | seconds |
|---|---|
| stock flow and start package | 470 |
| judge of the start (beside the noise run) | 64 |
| noise run, 120 random nets of 3,027, seed 23 | 167 |
| judge of the noise run | 64 |
| spread, bands and settings | about 5 |
| recovery, one reroute round and the closing swap round | 301 |
| judge of the result | 62 |
| whole chain | 1,073 |

In the same `.ci/run` the unit tests (33) took about 65 s and the planted faults 135 s, both beside the chain's flow, and the whole run 17.9 minutes.

spread.tcl gave a worst endpoint spread of 1.63 ps for setup and 1.00 ps for hold, and the tool's start slack differed from the judge's by up to 2.34 ps, so the settings were setup_noise_ps 2, hold_noise_ps 1, setup_guard_ps 4 and hold_guard_ps 2. The noise run raised both WNS figures (func 69.450 to 69.752 ps, debug 496.455 to 496.735 ps) and moved no TNS or hold figure, so every band is 0.

## Result

### First runs (working tree on e22a7cf)

The recovery kept nothing, and the leakage bar failed (27 of 28 bars). Round 1 proposed 279 edits (263 swaps, 11 hold-cell removals, 3 buffer removals, 2 downsizes). After its reroute the debug slow endpoint bus_data[10]/D, the bus_ready input path that sets the debug WNS, read 495.762 ps against its limit of 496.455 ps. No edit was on that path, and the 14 edits in reach were swaps of the FIFO's storage flops. The one back-out pass gave up one of them and the round was reverted. The closing swap round failed on the same endpoint by 0.062 ps with no rerouted wire, and was reverted as well. The cause was traced afterwards (slew_cause.md): the swaps moved the register that the bus_ready input budget takes its clock arrival from, and the reroute's removal loaded a gate on the path. The reach and back-out were fixed at ff1f142.

### With the victim screen (3c0ed08)

`make ci-e2e` from the checkout at 3c0ed08, with the flow's start rebuilt:

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 10,949.3 | 8,670.9 (-20.8%) | | pass (limit 8,759.4) |
| func setup WNS, slow (ps) | 69.450 | 69.458 | 0 | pass |
| debug setup WNS, slow (ps) | 496.455 | 496.615 | 0 | pass |
| setup TNS, hold violations and hold TNS, both modes | 0 | 0 | 0 | pass |
| new slew, capacitance or fanout pins, every mode and corner | | 0 | | pass |

All 28 bars pass (bars.tsv). Round 1 kept 276 edits (264 swaps, 11 hold-cell removals, 1 buffer removal) with no back-out pass, and the closing round 3 swaps. The noise run again only raised the WNS figures, so every band was 0 (the band table is spread.tcl's bands.tsv, frozen with its checksum before the recovery and read by both the tool and compare). The pass owes something to luck: bus_data[10]/D gained 0.16 ps, because its budget's reference register changed again.

## Bar check on a bad input

tests/e2e/slow_path.sh (`make ci-slow-path`) takes the chain's result, swaps the cell with the largest stage delay on the path to the judge's worst func setup endpoint to the next slower Vt (_3712_, OA211x2 SLVT to LVT), judges it and compares with the frozen bands. compare.tcl rejected it (bars_slow_path.tsv, at 3c0ed08):

    compare: fails setup_wns func slow 69.4496 62.2891 0.0000 69.4496 fail

## Sign-off on the start

The judge's sign-off run passed its timing, placement and routing groups on the start (10 checks, SIGNOFF PARTIAL as the other groups were left out). Separately, `--only design,bench` passed (14 and 10 items) and `--only crossings,structure` passed on the start (8 and 6 items).

## Not checked

No replay, frozen or equivalence check and no DRC were run. The gate-level, coverage and mutant checks of sign-off were not run on the CI block.

## With the derived memory guard (f4701a7)

CI failed at f4701a7 (exit 2 after 1,008 s), and `make ci-e2e` on a fresh build of the same commit failed the same way: 27 of 28 bars pass, the leakage bar fails, and the chain's own check finds no reroute round.

    compare: fails leakage_nw func typical 10949.2982 9078.3733 - 8759.4386 fail
    ci: the recovery kept no reroute round (see build/ci/e2e/recover/summary.txt)

| part | seconds |
|---|---|
| flow | 472 |
| judge of the start | 78 |
| noise run | 186 |
| judge of the noise run | 77 |
| recovery | 221 |
| judge of the result | 78 |

Round 1 kept 217 swaps after one back-out pass had given up 16 (bus_data[10]/D in debug at the slow corner, 496.393 against 496.455 ps), and the closing round 7. No removal was made, so no net was rerouted. Of the 194 hold-cell candidates, 125 were left alone for the memory guard, 34 for victim windows, 32 as port buffers and 3 for electrical limits, and the other removal candidates fell to port buffers (50), electrical limits (37), the clock network (30) and victim windows (19). At 3c0ed08, with a 10 ps guard, 11 hold cells in front of the RAM were removed and the chain reached -20.8%. The guard is now derived (18 ps), which the hold slack that the flow's 10 ps margin leaves at the RAM inputs does not cover, so those hold cells stay, and Vt swaps alone give -17.1%.

The CI block is left as it is, since widening its hold margin to make room for the guard would tune the test block to the tool. tests/pending lists e2e/ci, and the known issues give the reason.
