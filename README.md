# anahuac-pwr

anahuac-pwr recovers standard-cell leakage on routed, extracted ASAP7 blocks. It runs inside OpenROAD, swaps cells to a slower Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It then reroutes its edits, extracts the block again, times both modes at the slow and fast corners, and backs out what broke. Its target is at least 20% less typical-corner standard-cell leakage on a 45,000-cell core with caches and 12 SRAMs, with setup, hold, electrical limits, area and DRC no worse than the stock flow left them, in under 180 minutes.

The specification is doc/spec.rst, the user guide doc/user_guide.rst, the review table doc/design_review.rst and the known issues doc/known_issues.rst. The test block is described in doc/core.rst.

## Use

    bin/anahuac-pwr check   -config blocks/core/anahuac.cfg -out build/run/check
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out build/run/recover
    bin/anahuac-pwr replay  -config blocks/core/anahuac.cfg -changes build/run/recover/changes.txt -out build/run/replay

## Tests

`make test` is the test command. It runs the unit tests on small routed cases in tests/cases, the tool end to end on the reduced core (stock flow, recovery with one reroute round, a no-edit noise reroute, three judgements) and the planted faults of tests/faults, and ends with a line `N passed, N failed`. The end-to-end test takes about an hour. `.ci/run` installs what it needs and calls it.

## Status

Figures come from the runs recorded under runs/, each named with its commit.

| requirement | state | figure and run |
|---|---|---|
| 20% less typical-corner standard-cell leakage on the full-size core | open | no full-size recovery yet; a propose on an earlier full-size build cut leakage 31.7% in session with swaps alone |
| the bars on the reduced core (leakage, setup, hold, electrical, area) | met in two of three runs | on the final flow, one round: leakage 17,472.7 to 6,311.2 nW (-63.9%), all 28 bars inside their noise bands (8c66cc1); two rounds on an earlier build: -55.0%, all 28 bars; one round on a fresh build of an earlier flow: -60.9%, func slow WNS 0.11 ps past its band (8749ba4); all in runs/core_small |
| recovery under 180 minutes on the core | open | 41.9 minutes on the reduced core; not run at full size |
| replay gives the same layout | met on small cases | unit test replay_equal; not run at full size |
| each serious design-review finding has its test | met | tests/unit, listed in doc/design_review.rst |
| CI plants faults and catches each | not met | tests/faults (seed 17): both settings faults caught by the freeze check, the three tool faults missed and listed in tests/pending |
| full-size core start, frozen and judged | met | 1200 ps, func setup WNS +85.7 ps at slow (7.1%), 32,048 cells and 12 macros at 66.1%, leakage 77,931.8 nW of which 79.9% SLVT (runs/core/start, inputs of a9d2aca); slack histograms not recorded |
| L2 slice, core after a netlist drop | not started | second release |

Everything not met, and every weakness found so far, is in doc/known_issues.rst.
