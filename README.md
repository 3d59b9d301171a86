# anahuac-pwr

anahuac-pwr recovers standard-cell leakage on routed, extracted ASAP7 blocks. It runs inside OpenROAD, swaps cells to a slower Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It then reroutes its edits, extracts the block again, times both modes at the slow and fast corners, and backs out what broke. Its target is at least 20% less typical-corner standard-cell leakage on a 45,000-cell core with caches and 12 SRAMs, with setup, hold, electrical limits, area and DRC no worse than the stock flow left them, in under 180 minutes.

The specification is doc/spec.rst, the user guide doc/user_guide.rst, the review table doc/design_review.rst and the known issues doc/known_issues.rst. The test blocks are described in doc/core.rst (the core and its netlist drop) and doc/l2.rst (the L2 slice).

## Use

    bin/anahuac-pwr check   -config blocks/core/anahuac.cfg -out build/run/check
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out build/run/recover
    bin/anahuac-pwr replay  -config blocks/core/anahuac.cfg -changes build/run/recover/changes.txt -out build/run/replay
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -dry_run -out build/run/dry
    bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -no_edits -nets build/run/dry/nets.txt -out build/run/noise

The last two make a dry proposal and a no-edit noise reroute of its nets (doc/user_guide.rst, Noise runs). For each full-size block (core, core_drop, l2), `make start-BLOCK` builds its start with the stock flow, `make noise-runs-BLOCK` makes its judged no-edit reroutes and band tables, `make recover-BLOCK` runs the recovery and judges it against the frozen bands (build/run/BLOCK), and `make release-BLOCK` runs the whole release chain from a clean clone (build/release/BLOCK). With `GATE=scripts/memory_gate.sh` their heavy steps wait for memory. `make drc DB=X.odb OUT=DIR` streams a database to GDS by the flow's own method and runs sign-off's DRC deck on it. `make ci-e2e` is the ci block's chain that CI runs.

## Tests

`make test` is the test command. It runs the unit tests on small routed cases in tests/cases, the planted faults of tests/faults, and the ci block end to end (its stock flow, a judged no-edit noise run of a seeded random sample, the band table and settings written from it, a recovery with one reroute round, the judged result and every bar), and ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. tests/pending lists each known failure with the outcome that it may have, and any other outcome, a time-out among them, fails make test, so the ci block's chain passes as a listed failure only when every step and every bar but leakage passes after a reverted reroute round. The planted faults synthesize the core (about two minutes) for sign-off's early check of its SDC. The reduced core's end-to-end test runs outside CI as `make e2e-core-small` (runs/core_small).

## Status

Figures come from the runs recorded under runs/, each named with its commit. Release 1.0 is 6677c9b. Release 2.0 is not made.

The core's RTL, which the release-1 core, the drop and the reduced core share, was mended at e55ed92 and 32cc046 for four faults: a reset of one domain replayed requests and handed stale responses to waiting reads, minstret counted late, uncached loads moved the data cache's replacement tree, and jumps to targets that are not word aligned did not trap. The three starts were built again from the mended RTL, and the first table gives their state and the runs made on them. Every recovery, noise run and release run of the core and the drop in the two tables after it was made on the starts before the mend, so those figures do not stand for the current RTL. The L2 slice does not share this RTL.

### Core family on the mended RTL

| requirement | state | figure and run |
|---|---|---|
| the four RTL faults mended, each with a bench run that fails before the mend | met | e55ed92 and 32cc046; `make bench-core`, `bench-core-small` and `bench-core-drop` pass 19, 18 and 24 runs, of which 14, 13 and 14 fail on the RTL before the mend, each on its own rule (doc/core.rst, Testbench) |
| release-1 core start, frozen and judged | met | 1200 ps left +13.8 ps at global routing, so the core clock is 1280 ps; func WNS +74.5 ps (5.8%), 31,856 cells, leakage 70,468.4 nW (72.7% SLVT), every sign-off timing, placement and routing check passes (runs/core/start, runs/core/period.md, inputs of 2b16f95) |
| release-1 core: noise runs, settings and bands | met | three no-edit reroutes of 283 nets each, the third in two passes; setup 9/19 ps, hold 5/7 ps, judge difference 2.5 ps, coupling 3 and 2 ps; WNS bands 0 (func) and 0.0037 ps (debug), frozen (runs/core/noise, tool of 2b16f95); DRC count bands of 48 stock rules, V5.M6.AUX.2 band 10 (runs/core/noise, ccea8e6) |
| release-1 core: 20% less leakage with every bar, replay, frozen and equivalence | met | release chain at ccea8e6: 70,468.4 to 42,679.0 nW (-39.4%), 28 of 28 bars, replay equal, frozen and equivalence pass, 1 of 241 hold cells removed, delivered 16.8 to 29.1 ps above prediction; recovery 107.5 min (71.9 gate-free) (runs/core/recovery9) |
| release-1 core: no-edit check and DRC no worse than the start | not met | the no-edit reroute of the result's 350 nets left debug setup WNS at 405.2856 ps, 0.2 fs under its limit of 405.2858 ps (band 0.0037 ps); DRC comparison fails on V1.S.4 alone, 4,556 markers against a band up to 4,555, at rerouted nets' V1 cuts set diagonally beside other nets' cuts (runs/core/recovery9) |
| release-1 core: release run from a clean clone | run; fails on the two checks above | `make release-core` at ccea8e6 with the start package up to date, 226.1 min (57.6 at the memory gate) beside the drop's recovery and a CI run, status 2 (runs/core/release, runs/core/recovery9) |
| drop start, frozen and judged | met | 1240 ps left +30.4 ps at global routing, and 1300 and 1320 ps failed the power-grid check until the drop's macro placement kept each RAM on the M5 straps; at 1320 ps func WNS +81.3 ps (6.2%), 34,049 cells, leakage 65,874.9 nW (67.8% SLVT), every sign-off timing, placement and routing check passes (runs/core_drop/start, runs/core_drop/period.md) |
| drop: noise runs, settings and bands | met | three no-edit reroutes of 416 nets each, the third in two passes; setup 9/16 ps, hold 4/7 ps, judge difference 2.9 ps, coupling 4 and 2 ps; WNS bands 0.0133 ps (func) and 0 (debug), frozen (runs/core_drop/noise, 399e3d7); DRC count bands of 48 stock rules, V5.M6.AUX.2 band 11 (571e8ae); 270 hold cells counted by reason (runs/core_drop/start) |
| drop: 20% less leakage with every bar, replay, frozen and equivalence | met | release chain at 669b0cf: 65,874.9 to 40,514.7 nW (-38.5%), 28 of 28 bars, replay equal, frozen and equivalence pass, 2 of 270 hold cells removed; recovery 72.2 min with no wait at the gate (runs/core_drop/recovery5); the same change list as `make recover-core_drop` at 399e3d7 (runs/core_drop/recovery4) |
| drop: no-edit check | met | the no-edit reroute of the result's 493 nets kept every timing, electrical and area bar inside its band: func setup WNS 81.4611 ps (limit 81.2820), debug 494.3020 ps (limit 494.2861) (runs/core_drop/recovery5, 669b0cf) |
| drop: DRC no worse than the start | not met | GATE.S.1 33 markers against 22 (band 0), from a resize beside a half-site filler; M4.S.3 24 against up to 23, at rerouted nets' VIA34 pads tip to tip with supply via stacks; V5.M6.AUX.2 4,032 against up to 4,012 (runs/core_drop/recovery4 and recovery5) |
| drop: release run from a clean clone | run; fails on DRC alone | `make release-core_drop` at 669b0cf with the start package up to date, 177.6 min with no wait at the memory gate, status 2 from the DRC comparison (runs/core_drop/release, runs/core_drop/recovery5) |
| reduced core end to end (`make e2e-core-small`) | met | 1280 ps, 16,029 cells, 25,139.2 to 14,195.1 nW (-43.5%), 28 of 28 bars; its reroute round reverted 0.06 ps under a held-to value, so the result holds swaps alone (runs/core_small, 2b16f95) |

### Core (release 1), on the start before the RTL mend

| requirement | state | figure and run |
|---|---|---|
| 20% less typical-corner standard-cell leakage, with setup, hold, electrical limits and area no worse | met, with the release tool and with the changed tool | release: 86,986.7 to 57,141.9 nW (-34.3%), 28 of 28 bars (runs/core/recovery4, recovery at 2ada4d9, judge at bf158a5); changed tool (near-critical hold, macro-pin removals, derived 18 ps memory guard, back-out rewiring, gate waits off the clock): 86,986.7 to 64,049.4 nW (-26.4%), 28 of 28 bars, frozen and equivalence pass, replay equal, no-edit reroute of its 194 nets inside every band (runs/core/recovery5, tool of f4701a7); tool of the L2's third recovery (memory guard by corner, check and side, coupling limits): 86,986.7 to 58,104.1 nW (-33.2%), 28 of 28 bars (runs/core/recovery6, ed7ccca); held cut layers: 86,986.7 to 58,869.8 nW (-32.3%), 28 of 28 bars (runs/core/recovery7, 3a5bfb6); superseded moves back in the pool: 58,802.0 nW (-32.4%), 28 of 28 bars, DRC comparison passes (runs/core/recovery8, 6ba9b93) |
| recovery under 180 minutes | met | 80.1 minutes (19.5 at the gate) in the release chain at 3a5bfb6 (runs/core/recovery7); 75.3 minutes (10.5 at the gate) on a machine shared with three other runs (runs/core/recovery6); 48.5 gate-free minutes (56.5 wall) with the changed tool (runs/core/recovery5); 37.1 min in the release chain (df2601e) |
| back-out loop at full size | run; its bar not met in that run | with the victim screen off, both rounds failed on one debug endpoint; each back-out pass put the checkpoint's wire back on 119 of the 158 nets it touched and took the endpoint to within 6 fs of its 0.0073 ps band, and both rounds were reverted (-18.1%, 27 of 28 bars); a pass costs 6.6 to 8.2 min of ECO and 1.3 to 2.0 of verify, now the specification's budget (runs/core/backout, f4701a7) |
| guards and bands from no-edit reroutes before tuning | met; one band found too narrow | two noise runs of the start (runs/core/noise, 40256bc and 85cfdd2); frozen band table runs/core/noise/bands.tsv; of three later streamed reroutes, the random one took debug setup WNS 0.0086 ps below the start against its band of 0.0073 ps (runs/core/noise) |
| replay gives the same layout | met | recovery 6 (885 s), recovery 5 (882 s) and the release recovery (runs/core/recovery4) |
| hold-cell removal with prediction against delivery | partly | release: 5 of 249 hold cells removed, delivered slack better than predicted (runs/core/recovery4); changed tool: none of 244 removed, 108 held by the memory guard (runs/core/recovery5); with the guard by corner, check and side, 5 removed at the tag RAMs' pins, delivered 0.7 to 3.2 ps above prediction (runs/core/recovery6) |
| DRC no worse than the start | met with the held cut layers | recovery 7 passes the DRC comparison: V5.M6.AUX.2 at 3,828 markers against a band up to 3,829, every other stock rule at or under its band, no other rule at a new place, and both stream items of sign-off pass (runs/core/recovery7, 3a5bfb6); before, recovery 6 failed on V5.M6.AUX.2 alone (3,842 markers, runs/core/recovery6); DRC count bands of 48 stock rules from three streamed no-edit reroutes, frozen (runs/core/noise, 3547bf2) |
| release run from a clean clone | met for release 1.0, and every step passes at 3a5bfb6 | one `make release-core` at 6677c9b took 161.5 min; at 005f336 197.7 min, failing only the DRC comparison (runs/core/release); at 3a5bfb6, beside the other two blocks' chains, 176.6 min (2,628 s at the gate), 28 of 28 bars, -32.3%, replay equal, frozen and equivalence, the hold-cell table, the no-edit check inside every band and the DRC comparison all pass (runs/core/recovery7) |
| start, frozen and judged | met | 1200 ps, func WNS +85.7 ps (7.1%), 32,048 cells, rebuilt exactly on a new machine (runs/core/start, inputs of a9d2aca) |
| core of about 45,000 cells | not met | 32,048 cells; the RTL was neither padded nor cut |

### Core after the netlist drop, on the start before the RTL mend

| requirement | state | figure and run |
|---|---|---|
| start, frozen and judged | met | branch target buffer in fetch; 1240 ps after 1200 ps left 4.75%; func WNS +85.5 ps (6.9%), 35,408 cells, leakage 95,980.7 nW (76.4% SLVT), 287 hold cells counted by reason (runs/core_drop/start and period.md, inputs of ad92a7f) |
| three judged no-edit reroutes, settings, bands and DRC bands frozen | met | 424 nets each, the third in two passes; setup 12/21 ps, hold 7/9 ps, judge difference 2.4 ps, coupling 4 and 7 ps, WNS bands 0.0038 ps (func) and 0.0931 ps (debug); DRC bands of 48 stock rules (runs/core_drop/noise, 5dd3386 and 7141aff) |
| recovery with every bar | not met: DRC fails | 28 of 28 bars, replay equal, frozen and equivalence pass; DRC outside the bands on M1.S.2, V1.S.4 and V5.M6.AUX.2; the no-edit reroute of its 310 nets took func WNS past its 0.0038 ps band, so that band was too narrow; first recovery as it came out: 95,980.7 to 70,313.2 nW (-26.7%), 28 of 28 bars, 73.4 gate-free minutes; its first round was reverted 1 fs under the func WNS band; of its 287 hold cells none was removed, each left alone with its reason (runs/core_drop/recovery1, 5dd3386); DRC fix 1, layer limits on the rerouted nets' guides, replayed on the same edits, left V5.M6.AUX.2 above its band and moved four M4 and M5 rules out of theirs, so it was not kept (runs/core_drop/fix1, tool of fc1a1c4); DRC fix 2, the held cut layers, in the release chain at 3a5bfb6: 95,980.7 to 70,286.2 nW (-26.8%), 28 of 28 bars, replay equal, frozen and equivalence pass, none of 287 hold cells removed, its first round again reverted 1 fs under the func WNS band, 69.9 gate-free minutes; DRC fails on V5.M6.AUX.2 alone, 4,069 markers against a band up to 4,053 (4,089 in recovery 1), with M1.S.2 under its band, which now passes; the held nets kept their V5 cuts and the growth moved to nets that the router's repair took up (runs/core_drop/recovery2, runs/core_drop/fix2); with superseded moves back in the pool (6ba9b93) both rounds were reverted 1 fs under the func WNS band with no edit in reach, and leakage fell only 9.3%, failing its bar (runs/core_drop/recovery3) |
| release run from a clean clone | run at 005f336 and at 3a5bfb6; DRC fails | 243.2 min (200 less the gate's waits), the same change list and figures as recovery 1 (-26.7%, 28 of 28 bars), replay equal, frozen and equivalence pass, none of 287 hold cells removed, no-edit check past its thin func WNS band as before, DRC outside the bands on M1.S.2, V1.S.4 and V5.M6.AUX.2 (runs/core_drop/release); at 3a5bfb6 with the held cut layers 256.5 min (6,084 s at the gate), everything passing but DRC on V5.M6.AUX.2 and the thin no-edit band (runs/core_drop/recovery2) |
| release 2.0 | not made | at 3a5bfb6 the release-1 core passes every step, but the drop fails the DRC comparison on V5.M6.AUX.2 and the L2 misses leakage and four stock DRC rules (runs/core/recovery7, runs/core_drop/recovery2, runs/l2/recovery4); the specification prices the release runs from measured step times (Budgets, Release runs) |

### L2 slice

| requirement | state | figure and run |
|---|---|---|
| the block: RTL, bench against a reference model, memory-port model, one SDC, stock flow at its period | met | 8 ways, 64 sets, 16-byte lines, 16 RAMs; bench passes 7 runs with resets at every open-transfer point (`make bench-l2`); the reset rules checked in a Murphi model (runs/l2/model.md); 800 ps, func WNS +52.45 ps (6.6%) (runs/l2/period.md, runs/l2/start, inputs of 69e861c) |
| about 25,000 cells at about 65% utilization | not met | 13,669 cells; cells and RAMs take 48.2% of a core sized by the RAMs' channels (doc/l2.rst, Sizes) |
| hold cells counted by what limits their removal | met | 42 by the rule: 34 memory guard, 6 no slack, 2 port buffers (runs/l2/start) |
| three judged no-edit reroutes, settings, bands and DRC bands frozen | met | 305 nets each, the third in two passes; setup 13 ps, hold 8 ps, every timing band 0; DRC bands of 48 stock rules (runs/l2/noise, eccecb4 and 9211ae2); coupling spreads of 4 ps (setup) and 2 ps (hold) from the same runs (runs/l2/noise, 94da107) |
| 20% less leakage with every other bar | not met: leakage met at the third attempt and lost with the drop's DRC fix, DRC not met | recovery 1: -13.2%, 14 of 15 bars (runs/l2/recovery1, f4701a7); recovery 2 with the memory guard by corner, check and side and the setup coupling limit: -19.98%, 12.1 nW short (runs/l2/recovery2, 3faaaaa); recovery 3 with the hold coupling limit as well: 71,058.0 to 56,836.3 nW (-20.01%), 15 of 15 timing, electrical, area and leakage bars, frozen and equivalence pass, replay equal, but four stock DRC rules (M1.S.6, M4.S.4, M4.S.5, V5.M6.AUX.2) outside their bands, while a no-edit reroute of its 429 nets stays inside them (runs/l2/recovery3, 3356991); recovery 4 with the held cut layers: 57,141.5 nW (-19.58%), 295.1 nW short, 14 of 15 bars, replay equal, frozen and equivalence pass, no-edit check inside every band, and M1.S.6, M4.S.4, M4.S.5 and V5.M6.AUX.2 (3,178 against up to 3,164) above their bands (runs/l2/recovery4, 3a5bfb6); recovery 5 with superseded moves back in the pool: 57,063.8 nW (-19.69%), 217.3 nW short, the same four DRC rules (runs/l2/recovery5, 6ba9b93) |
| recovery under 180 minutes | met | 47.6 min (24.8 gate-free) in the release chain at 3a5bfb6 (runs/l2/recovery4); 17.5 min (recovery 1); recovery 3 took 66.1 min, 45.5 of them at the memory gate |
| release run from a clean clone | run at 005f336 and at 3a5bfb6; DRC fails, and leakage at 3a5bfb6 | 157.2 min (88 less the gate's waits), the same change list and figures as recovery 3 (-20.01%, 15 of 15 bars), replay equal, frozen and equivalence pass, one hold cell removed, the no-edit check inside every band, DRC outside the bands on M1.S.6, M4.S.4, M4.S.5 and V5.M6.AUX.2 (runs/l2/release); at 3a5bfb6 with the held cut layers, -19.58% against the 20% bar, replay equal, frozen and equivalence pass, no hold cell removed, the no-edit check inside every band, and DRC above the bands on M1.S.6, M4.S.4, M4.S.5 and V5.M6.AUX.2 (runs/l2/recovery4) |

### Tool and CI

| requirement | state | figure and run |
|---|---|---|
| the bars on the ci block in CI | not met | -17.1% and no reroute round at f4701a7 (runs/ci); with the derived guard by corner, check and side (6d31014) a reroute round is proposed but reverted 13 fs under a near-critical endpoint's held-to value, -17.2%; every other bar passes; listed in tests/pending |
| CI within about 20 minutes | not met at 77be00a: 23.2 min on a quiet machine, against 19.6 min at 90818b2 | 19.6 min at 90818b2 on a quiet machine; at 77be00a `.ci/run` in a fresh clone with an empty HOME passed in 1,392 s with no other run on the machine, 67 passed and the two listed failures with their listed outcomes; at 1d24326 `.ci/run` in a fresh clone with an empty HOME passed in 1,603 s beside the drop's release chain, 67 passed and the two listed failures with their listed outcomes; at 571e8ae `.ci/run` in a fresh clone with an empty HOME passed in 1,458 s beside the core's release chain and the drop's recovery (load 10 to 18), 67 passed and the two listed failures with their listed outcomes; at 2b16f95 `.ci/run` in a fresh clone with an empty HOME ran 30.2 min beside four full-size runs (load 20 to 35) and failed, since the ci chain was stopped at its 1,800 s limit in its recovery (flow 964 s, recovery 434 s, against about 500 s and 300 s on a quiet machine) and a time-out is not the listed outcome; the other 67 tests passed, F8 failed as listed, and the planted faults took 816 s; the chain alone reached its listed outcome in 742 s after its flow (build of 9f828e4 with these checks) |
| memory guard by corner, check and side; near-critical limits from the coupling spread | met | specification, Memory guard and Near-critical endpoints; unit tests memory_guard_sides, memory_guard_config_errors, setup_coupling_nearcrit, hold_coupling_nearcrit, coupling_spread, each seen to fail on the code before the change |
| each design-review finding has its test | met | DR-1 to DR-28 in doc/design_review.rst, tests in tests/unit |
| CI plants faults and catches each | not met: F8 is missed | tests/faults (seed 17): F2, F3 and F6 in the tool caught by unit tests; F7 in the core's SDC caught by sign-off's early check; F4 in a flow script caught by the freeze checksum only; F1 and F5 shown equivalent; F8, the core's early derate halved, passes the early check and stands in tests/pending |

Everything not met, and every weakness found so far, is in doc/known_issues.rst.
