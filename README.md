# anahuac-pwr

anahuac-pwr recovers standard-cell leakage on routed, extracted ASAP7 blocks. It runs inside OpenROAD, swaps cells to a slower Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It then reroutes its edits, extracts the block again, times both modes at the slow and fast corners, and backs out what broke. Its target is at least 20% less typical-corner standard-cell leakage on a 45,000-cell core with caches and 12 SRAMs, with setup, hold, electrical limits, area and DRC no worse than the stock flow left them, in under 180 minutes.

The specification is doc/spec.rst, the user guide doc/user_guide.rst, the review table doc/design_review.rst and the known issues doc/known_issues.rst. The test block is described in doc/core.rst.

## Use

    bin/anahuac-pwr check   -config blocks/core/anahuac.cfg -out build/run/check
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out build/run/recover
    bin/anahuac-pwr replay  -config blocks/core/anahuac.cfg -changes build/run/recover/changes.txt -out build/run/replay

## Tests

`make test` is the test command. It runs the unit tests on small routed cases in tests/cases and the tool end to end on the reduced core (stock flow, recovery, judge), and ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

## Status

Status is kept below with the commit that each figure comes from.
