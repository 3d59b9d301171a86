# L2 recovery 2: the derived memory guard by side and corner, and the coupling limit of near-critical setup endpoints

`make recover-l2 GATE=scripts/memory_gate.sh` on the L2 start with the tool and blocks/l2/anahuac.cfg of 3faaaaa. Two method changes followed from the causes found in recovery 1.

- The memory guard is given by corner, check and side, derived with the SDC's derates of the RAMs' single view counted (specification, "Memory guard"). A path launched by a RAM keeps 16.7 ps at slow setup and 4.3 ps at fast hold, and one captured by a RAM 5.2 ps at slow setup, 6.0 ps at slow hold and 1.9 ps at fast hold, where recovery 1 kept 18 ps everywhere.
- A setup endpoint is near-critical below the start WNS plus the coupling spread (setup_coupling_ps 4, runs/l2/noise), not the full noise allowance of 13 ps. The full allowance came from a reroute of a net on the endpoint's own path, which the victim rules keep off near-critical paths.

Snapshot marked 3 setup endpoints (the output ports mem_req_addr[7], [9] and [12]) and the same 2 hold endpoints, with 23 victim nets and 1,203 window rows, against 50, 221 and 5,919 in recovery 1.

## Bars

14 of 15 bars pass (bars.tsv, judged figures in figures.tsv). Leakage misses its limit by 12.1 nW.

| bar | start | recovery 1 | recovery 2 | limit or band |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 71,058.0 | 61,695.7 (-13.2%) | 56,858.5 (-19.98%) | 56,846.4 |
| func setup WNS, slow (ps) | 52.4501 | 52.5127 | 52.4952 | band 0 |
| fast hold WNS (ps) | 6.7851 | 6.7005 | 6.7808 | violations and TNS band 0 |
| standard-cell area (um2) | 1,856.1 | 1,852.0 | 1,843.5 | not larger |

Setup TNS, hold violations and hold TNS stayed 0, and no slew, capacitance or fanout pin was added. SLVT leakage fell from 61,435.8 to 47,705.5 nW and SLVT cells from 3,543 to 2,514.

## What the tool did

Round 1 kept 1,394 edits and round 2 kept 392, each after one stop of the victim guide check, and the closing round kept 135 swaps. No back-out pass was needed. The change list has 1,707 swaps (13,774.6 nW at the tool's ranking), 108 resizes and 106 removals. The run took 26.8 minutes, 8.0 of them at the memory gate while the noise runs of the core and the drop held it.

| left alone (gain in nW) | recovery 1 | recovery 2 |
|---|---|---|
| removals, victim_window | 999 (13,136.8) | 599 (8,476.6) |
| swaps, memory_guard | 2,358 (9,551.6) | 1,837 (5,910.0) |
| swaps, no_slack | 2,765 (11,887.3) | 2,661 (11,227.3) |
| removals, no_slack | | 443 (8,490.1) |

The remaining windows are those of the two near-critical hold endpoints, at wd_in[4] of g_way[7].data_ram and addr_in[4] of g_way[7].tag_ram with 6.8 and 7.9 ps of fast hold slack. Their victims net5104, net1958 and g_way[0].data_value[4] hold 561 of the 1,203 window rows. These endpoints are near-critical because the hold limit is the guard of 8 ps, which the full hold spread sets, while no hold endpoint moved by more than 1.6 ps from coupling alone. The swaps that the memory guard still stops are those on paths that a RAM launches, limited by slow setup.

## Not run

Replay, DRC, the frozen and equivalence check and the no-edit check of the result's nets were not run on this result, since a third attempt followed.
