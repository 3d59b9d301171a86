# Endpoint still failing after a batch is given up

At 832b52c the swap-only recovery of the core stopped in the closing round (runs/core/recovery3): once a batch was given up whole, pipeline.g_multiplier.multiplier.high_stage[41]/D still fell under its target in func at the slow corner. We ran the closing stage again from that attempt's snapshot with the 832b52c code and a probe that was not committed. Before each batch, after applying it and after a whole give-up, the probe wrote the endpoint's slack and worst path, the list of applied edits and the session's database. The stop came again at the ninth batch, a tight batch of 300 swaps, after 6 minutes of the stage.

## Cause

The timer was right. Each database was timed again in a fresh process, and the slack matched the session's to the last digit. A full delay update in the session (`sta::delays_invalid`) changed nothing, and `report_parasitic_annotation` found no partially annotated driver. The batch code puts no instance in a batch twice, so the order of the undo lines cannot matter.

| state of the ninth batch | applied edits | slack in the session (ps) | fresh process (ps) |
|---|---|---|---|
| before the batch | 2,044 | 115.89329 | 115.89329 |
| batch applied | 2,344 | 83.07399 | |
| batch given up whole | 2,015 | 115.89107 | 115.89107 |
| target | | 115.89341 | |

The state after the give-up was not the state before the batch. Confirmation gave up the costliest edits on a failing endpoint's worst path, and that reach held the applied edits of earlier batches as well, so 29 edits of earlier batches were undone during the batch's passes. We undid each of them alone from the state before the batch in a fresh process. Only one moved the endpoint:

```
undo alone swap _52687_ XOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_L   slack 115.890075 change -3.219647 fs
all 29 undone                                                    slack 115.891075
```

_52687_/A shares net _13231_ with _52666_/A, an AND2x2 on the endpoint's path, which the path enters at B. Pin A of XOR2x2 has 0.908 fF in SLVT and 0.878 fF in LVT at the slow corner, so the restored SLVT master loads _13231_ more and slows its edge. The timer keeps one slew for each pin and edge, the worst over the cell's arcs, so the slew at _52666_/Y rises although the path's own arc is unchanged, and the stages after it slow down:

```
before   2  1.8398  14.6979  25.6721  1221.4133 v _52666_/Y (AND2x2_ASAP7_75t_SL)
after    2  1.8398  14.7116  25.6721  1221.4133 v _52666_/Y (AND2x2_ASAP7_75t_SL)
before   1  1.0413  13.8357  21.6106  1243.0825 v _52667_/Y (AO21x1_ASAP7_75t_SL)
after    1  1.0413  13.8322  21.6138  1243.0857 v _52667_/Y (AO21x1_ASAP7_75t_SL)
```

The endpoint is one of the 1,865 at single-view cells. Its floor of 106.687 ps plus the 5 ps reserve and the 10 ps memory guard exceeds its start slack, so its target is the start slack itself and the 2.2 fs loss exceeded the 1 fs tolerance of the check.

## Fix

Confirmation now gives up only the edits of the batch under confirmation, for a failing path, for its fanin fallback and for a new electrical violation. A batch given up whole then leaves exactly the state before it, which met every target. The sweep of d55fa90, which gave up earlier edits on a path that still failed, is removed. The effect it answered is a real timing effect (a restored faster master loads its input net more), but the sweep answered it by restoring still more earlier edits, each of which can do the same elsewhere.

The incremental timing itself strays slightly. With the 828 swaps of the second batch applied to the start, 4,613 of 39,840 endpoint slacks differed from a full delay update by up to 0.888 fs. Applying and undoing the same batch gave every slack back exactly. Before it stops the stage, the check after a whole give-up therefore updates every delay and looks again.

| run | code | closing round | whole give-ups | earlier edits undone by them |
|---|---|---|---|---|
| the 832b52c attempt, again | 832b52c | stopped at batch 9 | 2 | 38 and 29 |
| the same snapshot | 832b52c with the fix | finished, 3,176 swaps proposed in 308 s | 1 | 0 |
| full recovery | this change, with the Liberty leakage | 3,177 swaps committed, verify clean, 12.6 min in all | 1 | 0 |

In the full recovery the give-up left 37 endpoint slacks off the state before the batch by at most +1.11 fs with the same masters, which is drift of the same kind. Its summary gives the Liberty leakage at 86,985.0 nW at the start and 63,679.1 nW after (-26.8%), and OpenSTA's figure at 77,930.1 and 55,914.9 nW. By the tool's timing the slow-corner setup WNS is the start's in func and 0.003 ps better in debug. The result was not judged, and no replay or noise run was made of it. The full recovery ran before the full delay update on a failing check was added, and that branch was not reached in it.
