# anahuac-pwr

anahuac-pwr recovers standard-cell leakage on routed, extracted ASAP7 blocks. It runs inside OpenROAD, swaps cells to a slower Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It then reroutes its edits, extracts the block again, times both modes at the slow and fast corners, and backs out what broke. Its target is at least 20% less typical-corner standard-cell leakage on a 45,000-cell core with caches and 12 SRAMs, with setup, hold, electrical limits, area and DRC no worse than the stock flow left them, in under 180 minutes.

The specification is doc/spec.rst, the user guide doc/user_guide.rst, the review table doc/design_review.rst and the known issues doc/known_issues.rst. The test block is described in doc/core.rst.

## Use

    bin/anahuac-pwr check   -config blocks/core/anahuac.cfg -out build/run/check
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out build/run/recover
    bin/anahuac-pwr replay  -config blocks/core/anahuac.cfg -changes build/run/recover/changes.txt -out build/run/replay
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -dry_run -out build/run/dry
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -no_edits -nets build/run/dry/nets.txt -out build/run/noise

The last two make a dry proposal and a no-edit noise reroute of its nets (doc/user_guide.rst, Noise runs). `make recover-core` runs the full-size recovery and judges it against the frozen bands (build/run/core), `make drc DB=X.odb OUT=DIR` streams a database to GDS by the flow's own method and runs sign-off's DRC deck on it, and `make release-core` runs the whole release chain of the core from a clean clone (build/release/core). `make ci-e2e` is the ci block's chain that CI runs.

## Tests

`make test` is the test command. It runs the unit tests on small routed cases in tests/cases, the planted faults of tests/faults, and the ci block end to end (its stock flow, a judged no-edit noise run of a seeded random sample, the band table and settings written from it, a recovery with one reroute round, the judged result and every bar), and ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. From a fresh clone with an empty HOME it took 17.9 minutes on a quiet machine (the ci block's flow 470 s, noise run 167 s, recovery 301 s, three judgements about 64 s each, the unit tests and faults beside the flow; working tree on e22a7cf) and 21.8 minutes at 6188060 while two full-size core runs shared the machine (flow 728 s, noise run 181 s, recovery 248 s, 50 passed, 0 failed). The reduced core's end-to-end test runs outside CI as `make e2e-core-small`.

## Status

Figures come from the runs recorded under runs/, each named with its commit.

| requirement | state | figure and run |
|---|---|---|
| 20% less typical-corner standard-cell leakage on the full-size core, with setup, hold, electrical limits, area and DRC no worse | met, with reroutes | judged leakage (Liberty) 86,986.7 to 57,141.9 nW (-34.3%), all 28 judged bars inside the frozen bands, sign-off's timing, placement, routing, frozen, equivalence and drc checks pass; 3,526 swaps, 83 downsizes, 91 removals of which 5 are the flow's hold buffers, no back-out needed (runs/core/recovery4, recovery at 2ada4d9, judge at bf158a5); the kit's deck swept over the whole die finds no marker outside sign-off's stock rules, whose counts await a band (runs/core/drc) |
| recovery under 180 minutes on the core | met | 42.9 min with two reroute rounds (2ada4d9), 37.1 min in the release chain (df2601e), 23.5 min for one round with no reroute reserve (ff1f142) |
| back-out loop at full size | not met | no full-size run failed after a reroute: the release recovery, a run with no reroute reserve (28 of 28 bars, -36.2%) and a run that also cut the noise allowance to 1 ps (28 of 28 bars, -35.9%) all kept every round without a back-out pass (runs/core/loop, ff1f142); back-out passes have run only on the test cases and the ci block |
| guards and bands from no-edit reroutes before tuning, one band for the tool, the judge and CI | met | two noise runs of the start: noise allowance 12 and 10 ps, guards 21 and 13 ps (runs/core/noise, 40256bc and 85cfdd2); frozen band table runs/core/noise/bands.tsv with its checksum (func WNS 0.3858 ps, debug 0.0073 ps, the rest 0), read by the tool through bands_table and refused by the judge if changed (bf158a5) |
| no-edit reroute of the result's nets inside the bands | met | 217 nets; debug WNS used 0.0067 of its 0.0073 ps band (runs/core/recovery4) |
| replay gives the same layout | met | the release recovery's 3,711-line change list (runs/core/recovery4), the three earlier recoveries, unit test replay_equal |
| hold-cell removal with prediction against delivery | met | 249 hold cells by timing, 5 removed; delivered fast hold slack 0.68 to 3.21 ps better than predicted, worst 32.3 ps (runs/core/recovery4/hold_cells.tsv) |
| coupling losses traced | met | both earlier WNS losses came from rerouted nets in the same gcell and layer as a path net (runs/core/trace) |
| the bars on the ci block in CI | met | leakage -20.8%, all 28 bars with bands of 0, 11 hold-cell removals (runs/ci, 3c0ed08); the bar check rejects a result with one path slowed by hand |
| CI within about 20 minutes | met on a quiet machine | 17.9 min; 21.8 min with full-size runs beside it (see Tests) |
| DRC no worse than the start | met by sign-off's drc check; the whole-die comparison not yet judged | sign-off's drc passes on the start and recoveries 1, 3 and 4; the whole-die comparison judges sign-off's stock rules by count within a band from three no-edit reroutes and every other rule by place; no other rule has a marker on any sweep, and the core has one streamed no-edit reroute, so no band yet (runs/core/drc) |
| release run from a clean clone | met (release 1.0 is 6677c9b) | one `make release-core` at 6677c9b from an empty build folder took 161.5 min, every figure equal to the table above, non-zero exit only from the DRC comparison's 13 findings; earlier, in two commands, the flow rebuilt the frozen start exactly at 3c0ed08 (runs/core/release) |
| each design-review finding has its test | met | DR-1 to DR-21 in doc/design_review.rst, tests in tests/unit |
| CI plants faults and catches each | met | tests/faults (seed 17): F1 shown equivalent, F2 to F6 caught |
| full-size core start, frozen and judged | met | 1200 ps, func setup WNS +85.7 ps at slow (7.1%), 32,048 cells and 12 macros at 66.1%, judged leakage 86,986.7 nW by Liberty of which 77.8% SLVT, slack histograms of every scene (runs/core/start, inputs of a9d2aca) |
| core of about 45,000 cells | not met | 32,048 cells; the RTL was neither padded nor cut |
| L2 slice, core after a netlist drop | not started | second release |

Everything not met, and every weakness found so far, is in doc/known_issues.rst.
