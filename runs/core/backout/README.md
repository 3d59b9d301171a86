# Back-out at full size: the core with the victim screen off

The release recoveries never failed after a reroute, because the victim screen keeps reroutes out of the windows of the near-critical paths' nets. To see the back-out loop on the core, the release-1 start was recovered with `victim_screen 0` and otherwise the settings of recovery 5 (blocks/core/anahuac.cfg, two reroute rounds, the frozen bands, the memory gate), with the tool of f4701a7:

```
cp blocks/core/anahuac.cfg build/run/core/backout.cfg
printf 'set victim_screen 0\nset stage_gate {scripts/memory_gate.sh}\n' >> build/run/core/backout.cfg
bin/anahuac-pwr recover -config build/run/core/backout.cfg -out build/run/core/backout
```

It ran beside recovery 5 on the same machine, and the two shared the gate.

## What failed and what the passes did

Round 1 proposed and applied 1,853 edits (1,710 swaps, 82 downsizes, 60 removals). After its reroute one endpoint failed: instruction_cache.held_data[3]/D in debug at the slow corner read 334.562 ps against its limit of 334.937 ps (start 334.9442 ps less the frozen band of 0.0073 ps). 40 edits were in reach of its path (round1_failures.tsv). Round 2 proposed again without round 1's edits and failed on the same endpoint at 334.222 ps, again with 40 edits in reach.

| round | pass | edits backed out | nets routed | got the checkpoint's wire back | rerouted | endpoint after the pass (ps) |
|---|---|---|---|---|---|---|
| 1 | 1 | 40 (27 downsizes undone, 11 removals restored, 2 swaps) | 77 | 57 | 19 | 334.931 |
| 1 | 2 | 1 | 2 | 2 | 0 | 334.932 |
| 2 | 1 | 40 | 79 | 60 | 19 | 334.934 |

Each pass took the endpoint back to within 6 fs of its limit, and none closed it. After round 1's second pass and round 2's first the failing path had no edit left in reach, so each round was reverted (`failures with no edit in reach`), and the closing round kept 2,231 swaps. 119 of the 158 nets that the passes touched got their old wire back (round1_pass1_rewire.tsv lists round 1's first pass); the 38 others had to be rerouted because the checkpoint's wire conflicted with what the round had left. What is still lost, about 0.006 ps, lies in the wire of nets that no edit of the round owns, which a back-out cannot return; the band it must fit in is 0.0073 ps.

## Judged result

27 of 28 bars pass (bars.tsv). Every timing, electrical and area bar passes, both WNS figures are back at the start's value (func 85.6870 ps, debug 334.9442 ps), and leakage fails: 86,986.7 to 71,263.2 nW (-18.1%) against the limit of 69,589.4, since only the closing round's swaps were kept. With the victim screen on (recovery 5) the same start reached -26.4% with every bar passing.

## Times

| stage | s | at the gate (s) |
|---|---|---|
| check, extraction, snapshot | 266 | 0 |
| propose, round 1 and 2 | 543 and 643 | |
| ECO, round 1 and 2 | 439 and 440 | |
| verify, round 1 and 2 | 92 and 76 | |
| back-out pass ECO, round 1 passes 1 and 2, round 2 pass 1 | 492, 419 and 396 | 526, 481 and 0 |
| back-out pass verify, same order | 119, 76 and 89 | |
| closing round and its verify | 544 | |

The run took 94.2 minutes of wall time, 16.8 of them at the memory gate, so 77.4 minutes against the 180-minute limit. A back-out pass cost 6.6 to 8.2 minutes of ECO and 1.3 to 2.0 of verify, about what the round's own ECO and verify cost; these times replace the budget's estimates in the specification (Budgets).

## Not run

The result was not replayed, streamed for DRC or given a no-edit check, since it is not a candidate result.
