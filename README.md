# anahuac-pwr

anahuac-pwr recovers standard-cell leakage on routed, extracted ASAP7 blocks. It runs inside OpenROAD, swaps cells to a slower Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It then reroutes its edits, extracts the block again, times both modes at the slow and fast corners, and backs out what broke. Its target is at least 20% less typical-corner standard-cell leakage on a 45,000-cell core with caches and 12 SRAMs, with setup, hold, electrical limits, area and DRC no worse than the stock flow left them, in under 180 minutes.

The specification is doc/spec.rst, the user guide doc/user_guide.rst, the review table doc/design_review.rst and the known issues doc/known_issues.rst. The test block is described in doc/core.rst.

## Use

    bin/anahuac-pwr check   -config blocks/core/anahuac.cfg -out build/run/check
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out build/run/recover
    bin/anahuac-pwr replay  -config blocks/core/anahuac.cfg -changes build/run/recover/changes.txt -out build/run/replay
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -dry_run -out build/run/dry
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -no_edits -nets build/run/dry/nets.txt -out build/run/noise

The last two make a dry proposal and a no-edit noise reroute of its nets (doc/user_guide.rst, Noise runs). `make recover-core` runs the full-size recovery and judges it (build/run/core).

## Tests

`make test` is the test command. It runs the unit tests on small routed cases in tests/cases, the tool end to end on the reduced core (stock flow, recovery with one reroute round, a no-edit noise reroute, three judgements) and the planted faults of tests/faults, and ends with a line `N passed, N failed`. The end-to-end test takes about an hour. `.ci/run` installs what it needs and calls it.

## Status

Figures come from the runs recorded under runs/, each named with its commit.

| requirement | state | figure and run |
|---|---|---|
| 20% less typical-corner standard-cell leakage on the full-size core, with setup, hold, electrical limits, area and DRC no worse | met by swaps alone, except that the DRC deck was not run | judged leakage 77,931.8 to 59,765.4 nW (-23.3%), all 28 judged bars inside the noise bands, sign-off's timing, placement, routing (the technology LEF's rules), frozen and equivalence checks pass; the tool writes no GDS, so sign-off's drc deck has not run on any result (runs/core/recovery3, d55fa90); with reroutes the tool reached -35.6% but missed the slow setup WNS band in both modes (runs/core/recovery1, dfe1fff), and with measured bands its reroute rounds were reverted, -19.3% (runs/core/recovery2, 53abced) |
| recovery under 180 minutes on the core | met | 18.8 min by swaps alone (d55fa90), 79.6 min with two reroute rounds (dfe1fff); no back-out pass has run at full size |
| guards and bands from no-edit reroutes before tuning | met | two noise runs of the start (dry proposal's 390 nets, and 390 random nets, seed 29): noise allowance 12 and 10 ps, guards 21 and 13 ps, WNS bands 0.386 ps (func) and 0.007 ps (debug) (runs/core/noise, 40256bc and 85cfdd2) |
| replay gives the same layout | met | full core: same netlist, placement and wires for all three recoveries (runs/core/recovery1 to 3); unit test replay_equal |
| the bars on the reduced core | met in two of three runs | on the final flow, one round: -63.9%, all 28 bars (8c66cc1); a fresh build of an earlier flow missed func slow WNS by 0.11 ps (8749ba4); runs/core_small; CI's end-to-end test is listed as unstable |
| each serious design-review finding has its test | met | tests/unit, listed in doc/design_review.rst |
| CI plants faults and catches each | met | tests/faults (seed 17): F1 shown equivalent, F2 to F6 caught |
| full-size core start, frozen and judged | met | 1200 ps, func setup WNS +85.7 ps at slow (7.1%), 32,048 cells and 12 macros at 66.1%, leakage 77,931.8 nW of which 79.9% SLVT, slack histograms of every scene (runs/core/start, inputs of a9d2aca) |
| core of about 45,000 cells | not met | 32,048 cells; the RTL was neither padded nor cut |
| CI within about 20 minutes | not met | about 75 minutes, most of it the reduced core's flow and end-to-end test |
| L2 slice, core after a netlist drop | not started | second release |

Everything not met, and every weakness found so far, is in doc/known_issues.rst.
