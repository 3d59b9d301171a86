# Reduced core recovery

placement.png is the placement density of the reduced core's start as the final flow builds it (the build of the last section below), drawn by blocks/core/flow/placement_image.tcl: the two RAMs on the left edge with their pins turned to the logic.

The reduced core (core_small, about 14,900 standard cells and 2 macros after the stock flow at 1200 ps) was recovered with the configuration of blocks/core/anahuac_small.cfg before its round limit was cut to one for CI, so this run had two reroute rounds, two back-out passes and the closing swap round. The start was the stock flow's final database of that configuration. The tool's library was the working tree between commits 385311a and 3f325b1 (the engine's select.tcl changed again after the run began). The start, the result and a no-edit reroute of the result's own 118 nets were each judged by `make judge` in fresh sign-off and sta processes, and bars.tsv beside this note is compare.tcl's output.

We ran it to see the whole loop on a block with two modes, macros and a real clock tree before the full-size core is ready. It decided two things. The noise run is needed in CI, because without its bands the debug mode's slow WNS failed by 0.03 ps (484.659 to 484.627 ps) on a path that no edit touches. And a noise net list must hold one Tcl list element a line, since escaped bus names such as `read_binary_next\[0\]` otherwise lose their backslashes (the first noise run stopped on that, exit 1, and wrote nothing).

## Result

| figure | start | result | noise band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical (nW) | 17,786.6 | 8,002.2 (-55.0%) | | pass (limit 14,229.3) |
| func setup WNS, slow (ps) | 75.486 | 76.657 | 1.155 | pass |
| debug setup WNS, slow (ps) | 484.659 | 484.627 | 0.135 | pass |
| setup TNS, slow, both modes (ps) | 0 | 0 | 0 | pass |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | pass |
| slew, capacitance, fanout violations, every corner | 0 | 0 | | pass |
| standard-cell area (um2) | 2,076.32 | 2,065.67 | | pass |

Sign-off's timing, placement and routing groups passed on all three databases (10 checks each, SIGNOFF PARTIAL because the other groups were left out).

## Tool figures

Leakage by flavour in the tool's own timing (nW):

| flavour | start | result |
|---|---|---|
| SLVT | 9,270.6 | 3,428.1 |
| LVT | 7,052.8 | 2,618.0 |
| RVT | 1,461.9 | 1,954.8 |

| round | outcome |
|---|---|
| 1 | committed, 1,342 edits, no back-out |
| 2 | committed, 34 edits kept, 1 removal backed out in one pass |
| closing | committed, 723 swaps |

Of 30,641 candidates, 2,099 were committed, 1 was backed out and 28,541 were left alone (19,192 no_target, 4,364 dont_use, 2,275 superseded, 958 clock_network, 844 no_slack, 336 port_buffer, 260 memory_guard, 242 electrical, 43 not_reached, 27 macro_pin). 52 buffer removals and 6 hold-cell removals were committed.

| stage | seconds |
|---|---|
| check | 70 |
| extract and snapshot | 165 |
| propose, round 1 | 267 |
| ECO, round 1 | 507 |
| verify, round 1 | 66 |
| propose, round 2 | 209 |
| ECO and verify, round 2 | 489 |
| back-out pass | 468 |
| closing round and its verify | 267 |
| whole recovery | 2,514 (41.9 min) |

The no-edit reroute of the same nets took 11.6 minutes.

## Not checked

Replay of this change list, the frozen and equivalence checks of sign-off, and DRC were not run on this result.

## Fresh-clone run of the end-to-end test

The CI script was then run on a fresh clone (commit d2a06e1, flow inputs of 1c7ad75), which rebuilt the reduced core from scratch and recovered it with one reroute round, as CI does. It failed twice, and each failure decided something.

The first attempt stopped in round 1's ECO: `net _11984_ has no guide over some of its pins after global routing`. The pin of _25277_/C lay 120 DBU past the last gcell of the net's guides, in the start's own routing as well. The global router places a pin in the gcell of its access point, which can be the neighbour of the one holding its shape, so the check was too strict. It now accepts a guide one gcell from a pin (8749ba4), and the unit tests eco_incremental_guides, replay_equal, backout_electrical, side_load_backout and no_edits_noise_run still pass.

The second attempt ran to the end in 40 minutes of tool time: 1,783 edits in round 1 and 469 swaps in the closing round, leakage 17,668.9 to 6,902.9 nW (-60.9%). 27 of 28 bars passed (bars_fresh_build.tsv). The func mode's slow WNS fell from 117.018 to 114.751 ps against a noise band of 2.157 ps, so it missed by 0.11 ps. The tool accepts an endpoint down to its floor less setup_noise_ps, which is still the unmeasured default of 4 ps, and it does not yet check the bars' WNS band itself. The test stays in as an unstable row of tests/pending, since its outcome moves with routing noise, until the tool checks the bands (known issues).

| bar | start | result | band | verdict |
|---|---|---|---|---|
| leakage at typical (nW) | 17,668.9 | 6,902.9 | | pass |
| func setup WNS, slow (ps) | 117.018 | 114.751 | 2.157 | fail |
| debug setup WNS, slow (ps) | 449.574 | 449.905 | 0.376 | pass |

## End-to-end test on the final flow

The same test then ran in the working checkout at commit 8c66cc1, on the reduced core built by the flow inputs that runs/core/frozen.sha256 records (each RAM clock pin on its own buffer). Round 1 kept 1,978 edits with no back-out and the closing round 401 swaps, in 19.4 minutes of tool time. All 28 bars passed (bars_final_flow.tsv): leakage 17,472.7 to 6,311.2 nW (-63.9%), func slow WNS 108.873 to 109.635 ps and debug slow WNS 448.232 to 448.630 ps. This is the build that CI makes, but the test stays listed as unstable, because the fresh-build run above shows that its WNS bar can fall either way of the band.
