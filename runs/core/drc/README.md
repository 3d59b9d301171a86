# DRC of the core start and its recoveries

The tool writes a database and no GDS, so we stream each database by the flow's own GDS step and run the kit's KLayout deck on it. `make gds DB=X.odb OUT=DIR` (scripts/gds/stream.sh) sets up a variant `stream` of the flow in build/flow/core under DIR/flow, with the database as 6_1_fill.odb next to the flow's 6_1_fill.sdc, and runs ORFS's own `do-6_report do-gds` with the flow's configuration. The final report writes the DEF (routing obstructions deleted, as in the flow), and the GDS step merges it with the three Vt libraries' cell GDS through the flow's klayout.lyt. The RAMs stay empty, as in the flow (GDS_ALLOW_EMPTY). DIR/6_final.gds points at the result.

`make drc DB=X.odb OUT=DIR` then does two things (scripts/gds/drc.sh):

- It runs sign-off's drc check, `signoff run signoff/core.toml --only drc -D odb=X.odb -D gds=DIR/6_final.gds --out DIR/signoff`. signoff/core.toml takes the GDS from a new var `gds`, which defaults to the flow's 6_final.gds. Sign-off first holds the GDS to the database (cells and wires), then runs the flow's deck (platforms/asap7/drc/asap7.lydrc) on a draw of 36 of the die's 121 windows of 10 um. It judges only rules that stock blocks do not break. Its exit status is the target's.
- It runs the same deck on every one of the 121 windows (scripts/gds/markers.py die). Each window is cut as sign-off cuts it: every shape that touches the window widened by 0.6 um, plus the nearest tap. The deck is run flat in each, as sign-off runs it, and a marker counts if it touches its window. The result goes to DIR/drc_counts.tsv (`rule	count`) and DIR/drc_markers.tsv (rule, cell, box in um).

Sign-off's markers go to DIR/signoff_counts.tsv and signoff_markers.tsv, and the windows that it drew to signoff_windows.tsv.

`make drc-compare START=DIR RESULT=DIR` (scripts/gds/compare.tcl) fails when a rule has more markers in the result than in the start, or a marker of the result has no marker of the same rule on the same box in the start. It does this for the whole die, and for sign-off's markers in the windows that both runs drew. It also fails if sign-off's drc check passed on the start and not on the result. The table goes to RESULT/drc_compare.tsv.

## Why the whole die is swept by windows

We tried the deck on the whole die first, the way ORFS's `drc` target runs it (`klayout -zz -rd in_gds=... -rd report_file=... -r asap7.lydrc`). With the deck's own `deep` setting it was still on GATE.ACTIVE.S.4, the 44th of about 272 outputs, after 8 minutes, and we stopped it. In a run-time copy without `deep`, in tiles of 20 um with the deck's 1 um borders and 8 threads, it had not ended after 32 minutes (224 CPU minutes), and we stopped that too. The window sweep takes under 5 minutes with 8 jobs.

The sweep differs from sign-off in one point. Sign-off draws the RAMs' LEF pins into the top before it cuts, and drops markers that lie inside those pins on their own layer. The sweep does not. No marker outside the stock rules was found near a RAM, and the RAMs are the same in every database, so this does not change a comparison.

## Stream check

We streamed the start (build/start/core/start.odb) this way and held it to the flow's own build/flow/core/results/asap7/core/base/6_final.gds:

- `strmcmp` (cell by cell, every shape and instance) found no difference, exit 0.
- `strmxor -u` (deep XOR of every layer) printed "No differences found".
- The variant's 6_final.def is byte for byte the flow's.
- The two GDS files have the same size (40,198,764 bytes) and differ in 1,560 bytes. Every one of them lies in a BGNLIB or BGNSTR record, which hold the time stamps.

Both tools see a real change. Recovery 3's stream against the start's gave `strmcmp` exit 1, and `strmxor` listed 995 differences on layer 97/0 (SLVT) and 2,459 on 98/0 (LVT), as expected for 2,566 Vt swaps. Note that `strmxor` exits 0 even when it lists differences, so its text must be read.

## Results

| database | what it is |
|---|---|
| start | build/start/core/start.odb, the flow's final database |
| recovery 3 | build/run/core-C/recover/result/result.odb, swaps only (runs/core/recovery3) |
| recovery 1 | build/run/core-A/recover/result/result.odb, 3,970 swaps, 236 resizes and 24 removals with two reroutes (runs/core/recovery1) |
| dry noise run | build/run/core/noise-dry/result/result.odb, a reroute of 390 nets with no edit (runs/core/noise) |

Markers over the whole die (drc_counts.tsv):

| rule | start | recovery 3 | recovery 1 | dry noise run |
|---|---|---|---|---|
| GATE.ACTIVE.S.4 | 6 | 6 | 6 | 6 |
| GATE.S.1 | 11 | 11 | 11 | 11 |
| LIG.LISD.S.7 | 5,960 | 5,960 | 5,960 | 5,960 |
| LIG.S.4-5 | 1,511 | 1,511 | 1,511 | 1,511 |
| LIG.SDT.S.8 | 1,488 | 1,488 | 1,488 | 1,488 |
| M1.S.2 | 418 | 418 | 417 | 418 |
| M1.S.4-5 | 1 | 1 | 1 | 1 |
| M1.S.6 | 131 | 131 | 131 | 131 |
| M4.S.3 | 30 | 30 | 28 | 25 |
| M4.S.4 | 16 | 16 | 14 | 13 |
| M4.S.5 | 1,120 | 1,120 | **1,138** | **1,124** |
| M5.S.5 | 70 | 70 | **74** | 68 |
| V0.S.1 | 2,978 | 2,978 | 2,978 | 2,978 |
| V1.S.4 | 4,566 | 4,566 | 4,563 | 4,564 |
| V2.M3.AUX.2 | 4,399 | 4,399 | 4,399 | 4,399 |
| V4.M5.AUX.2 | 11,236 | 11,236 | 11,236 | 11,236 |
| V5.M6.AUX.2 | 3,821 | 3,821 | **3,837** | 3,817 |
| total | 37,762 | 37,762 | 37,792 | 37,750 |

Every rule above is one that sign-off lists as broken by stock blocks, and sign-off's drc check passed on all four databases (3 of 3 items: gds/wires, gds/cells, deck). In its 36 windows it counted 13,075 such markers on the start and on recovery 3, 13,111 on recovery 1 and 13,093 on the dry noise run. It drew the same 36 windows on all four.

| comparison with the start | die: rules with more markers | die: markers at new places | sign-off windows: new places | drc-compare |
|---|---|---|---|---|
| recovery 3 | none | 0 (the marker lists are identical) | 0 | pass |
| recovery 1 | M4.S.5 +18, M5.S.5 +4, V5.M6.AUX.2 +16 | 269 (M4.S.5 160, V5.M6.AUX.2 90, M5.S.5 14, M4.S.3 3, M4.S.4 1, V1.S.4 1) | 132 | fail |
| dry noise run | M4.S.5 +4 | 208 (M4.S.5 136, V5.M6.AUX.2 62, M5.S.5 8, M1.S.2 1, V1.S.4 1) | 111 | fail |

Recovery 3 changed no wire, and its markers are exactly the start's. Recovery 1 fails the comparison, but only in rules of the wiring that the stock flow breaks too. A reroute of 390 nets with no edit at all moves markers of the same rules and fails the same way, and some of the new markers are the same in both (V1.S.4 at 14.346 87.946 um, M5.S.5 at 49.608 72.309 um). So the comparison by place reads the router's noise in these rules as new violations on any rerouted result. Recovery 1's increase in count (30 markers over the die) is larger than the dry run's (4 in M4.S.5), and one dry run is no noise band.

## Runtime and memory

Each run went through `/work/tools/memrun 16` under `/usr/bin/time -v`, one at a time, with other jobs on the machine. The peak is the largest single process, which was the final report's OpenROAD session. The window sweep runs 8 KLayout processes at once, each under 0.5 GB.

| database | make drc, wall | peak (GB) | final report | GDS merge | sign-off drc |
|---|---|---|---|---|---|
| start | 7:47 | 2.04 | 1:06 | 4.3 s | 92 s |
| recovery 3 | 9:38 | 2.04 | 1:08 | 4.3 s | 128 s |
| recovery 1 | 9:32 | 2.04 | 1:11 | 4.5 s | 149 s |
| dry noise run | 8:16 | 2.04 | 1:17 | 4.8 s | 103 s |

The window sweep took the rest, about 5 minutes each. The planted GDS below (drc.sh alone, no streaming) took 7:23 with a peak of 1.0 GB.

## Failing on bad input

- A copy of recovery 3's tables with one marker added, a GATE.ACTIVE.S.4 marker copied 1 um to the right (build/h-drc/planted-marker): `drc-compare` failed with "die/GATE.ACTIVE.S.4: 7 markers against 6" and "1 markers at new places". With the marker moved instead of copied, it failed on the place alone.
- The start's GDS with a 10 x 10 nm M2 square added by KLayout at 29.025 85.105 um, clear of other M2 (build/h-drc/planted-gds, `scripts/gds/drc.sh build/start/core/start.odb build/h-drc/planted-gds signoff/core.toml`): sign-off's drc check failed (rule/M2.A.1 and rule/M2.W.1, exit 1), the sweep found both markers, and `drc-compare` failed with 9 findings.
- A missing table, a table with the wrong header and a marker with a place that is not four numbers each stop `drc-compare` with exit 2.

## Commands

    /work/tools/memrun 16 /usr/bin/time -v -o build/h-drc/start.time \
        make drc DB=build/start/core/start.odb OUT=build/h-drc/start
    /work/tools/memrun 16 /usr/bin/time -v -o build/h-drc/recovery3.time \
        make drc DB=build/run/core-C/recover/result/result.odb OUT=build/h-drc/recovery3
    /work/tools/memrun 16 /usr/bin/time -v -o build/h-drc/recovery1.time \
        make drc DB=build/run/core-A/recover/result/result.odb OUT=build/h-drc/recovery1
    /work/tools/memrun 16 /usr/bin/time -v -o build/h-drc/noise-dry.time \
        make drc DB=build/run/core/noise-dry/result/result.odb OUT=build/h-drc/noise-dry
    make drc-compare START=build/h-drc/start RESULT=build/h-drc/recovery3
    strmcmp build/h-drc/start/6_final.gds build/flow/core/results/asap7/core/base/6_final.gds
    strmxor -u -n 4 build/h-drc/start/6_final.gds build/flow/core/results/asap7/core/base/6_final.gds

## What was not run

- The deck was not run on the whole die in one KLayout process, hierarchical or tiled (both stopped, see above). The sweep stands in for it.
- Sign-off's lvs check was not run on any stream, and neither were its other checks.
- Recovery 2 and the random noise run were not streamed.
- No rule was waived or left out. The comparison treats every rule alike, stock rules too.

## Release recovery

The release recovery (runs/core/recovery4, at 2ada4d9) went through the same `make drc` at 6188060. Sign-off's drc check passed (3 of 3 items). The whole-die sweep found 37,771 markers against the start's 37,762, with counts moved only in stock wire rules (V5.M6.AUX.2 3,821 to 3,835, V1.S.4 4,566 to 4,567, M4.S.3 30 to 29, M4.S.4 16 to 15, M5.S.5 70 to 66), and `make drc-compare` failed it on 13 findings at new places in M4.S.3, M4.S.4, M4.S.5 and V5.M6.AUX.2, the rules in which the no-edit reroute above also failed.

## Stock rules judged by count

The comparison has since changed (specification, Judging and bars). Rules on sign-off's list of rules that stock blocks break are judged by count within a band from at least three streamed no-edit reroutes of the start, and every other rule by place. Sign-off lists 48 such rules, and all 17 rules that the sweeps above found are among them. No sweep has a marker of any other rule, so every database above passes the comparison by place, and its verdict rests on the stock counts alone.

The core has one streamed no-edit reroute, and the band maker refuses it:

    $ tclsh scripts/gds/bands.tcl -start build/h-drc/start -reroute build/h-drc/noise-dry -out /tmp/drcb/drc_bands.tsv
    drc-bands: 1 no-edit reroutes given, and a band needs at least three

So no band exists yet, and `make drc-compare` stops on the core. The moves below are read from the sweeps' marker tables. Recovery 4 is the release recovery, whose marker table is the same as the release chain's result (runs/core/release).

| rule | start | recovery 3 | recovery 1 | recovery 4 | dry noise run |
|---|---|---|---|---|---|
| M1.S.2 | 418 | 0 | -1 | 0 | 0 |
| M4.S.3 | 30 | 0 | -2 | -1 | -5 |
| M4.S.4 | 16 | 0 | -2 | -1 | -3 |
| M4.S.5 | 1,120 | 0 | +18 | 0 | +4 |
| M5.S.5 | 70 | 0 | +4 | -4 | -2 |
| V1.S.4 | 4,566 | 0 | -3 | +1 | -2 |
| V5.M6.AUX.2 | 3,821 | 0 | +16 | +14 | -4 |

The other 10 rules with markers, and the 31 stock rules with none, did not move. Recovery 3 passes with any band. Recovery 1 needs bands of at least 18 on M4.S.5, 16 on V5.M6.AUX.2, 4 on M5.S.5, 3 on V1.S.4, 2 on M4.S.3 and M4.S.4 and 1 on M1.S.2. Recovery 4 needs 14 on V5.M6.AUX.2, 4 on M5.S.5 and 1 on M4.S.3, M4.S.4 and V1.S.4. The one dry noise run moved M4.S.3 by 5, M4.S.5 and V5.M6.AUX.2 by 4, M4.S.4 by 3 and M5.S.5 and V1.S.4 by 2, which sets no band. Two more no-edit reroutes of the start, routed in as many passes as a recovery and streamed with `make drc`, are needed before either recovery can be judged.
