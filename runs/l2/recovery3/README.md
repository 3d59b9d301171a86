# L2 recovery 3: the coupling limit of near-critical hold endpoints

`make recover-l2 GATE=scripts/memory_gate.sh` on the L2 start with the tool and blocks/l2/anahuac.cfg of 3356991. Recovery 2 fell 12.1 nW short of the leakage limit, and most of the windows that still held removals back belonged to two near-critical hold endpoints at RAM data and address pins (runs/l2/recovery2). Those endpoints were near-critical because the hold limit was the guard of 8 ps, which the full hold spread sets, while no hold endpoint moved by more than 1.6 ps from coupling alone. The third attempt applies the coupling rule to hold as well (specification, "Near-critical endpoints"): a hold endpoint is near-critical below hold_coupling_ps plus hold_judge_difference_ps, 2 + 0 ps on the L2, and hold victims are searched within hold_coupling_ps of the worst path.

Snapshot marked the same 3 setup endpoints and no hold endpoint, with 14 victim nets and 527 window rows (1,203 in recovery 2, 5,919 in recovery 1).

## Bars

15 of 15 bars pass (bars.tsv, judged figures in figures.tsv).

| bar | start | recovery 2 | recovery 3 | limit or band |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 71,058.0 | 56,858.5 (-19.98%) | 56,836.3 (-20.01%) | 56,846.4 |
| func setup WNS, slow (ps) | 52.4501 | 52.4952 | 52.8584 | band 0 |
| fast hold WNS (ps) | 6.7851 | 6.7808 | 3.1222 | violations and TNS band 0 |
| standard-cell area (um2) | 1,856.1 | 1,843.5 | 1,837.4 | not larger |

The leakage bar passes by 10.1 nW, or 0.014% of the start. Setup TNS, hold violations and hold TNS stayed 0, and no slew, capacitance or fanout pin was added. SLVT leakage fell from 61,435.8 to 47,745.0 nW, SLVT cells from 3,543 to 2,531, and cells from 13,669 to 13,530.

The fast hold WNS fell by 3.66 ps at g_way[7].data_ram/wd_in[4], one of the two endpoints that the hold rule of recovery 2 kept near-critical. In the tool's timing it fell from 6.785 to 2.854 ps in round 1 and ended at 3.122 ps, inside its floor less the 8 ps noise allowance. None of the five nets of its hold paths within 8 ps of the worst (recovery 2's victims.tsv) was rerouted, so the move is larger than the 1.6 ps of hold that coupling alone gave in the noise runs. The cause is coupling. Timing the endpoint's worst hold path at the fast corner on the start and on the result (report_checks -path_delay min, with the tool's corner set-up) shows the same cells and the same clock, and the whole loss on one net, g_way[0].data_value[4], driven by _13751_:

| fast corner, g_way[0].data_value[4] | start | result |
|---|---|---|
| coupling capacitance in the SPEF (fF) | 2.93 | 1.12 |
| total capacitance in the SPEF (fF) | 8.31 | 6.99 |
| _13751_ (AO21x2) delay and wire delay to place4355 (ps) | 22.76 + 7.52 | 22.15 + 5.77 |
| place4355 (BUFx2) delay (ps) | 20.66 | 19.51 |
| hold slack (ps) | 6.785 | 3.122 |

None of the path's cells was edited, and the net itself was not rerouted, but four other bits of the same bus (g_way[0].data_value[1], [13], [16] and [21]) were on the route lines. Their new wire left this net with less coupling, so the path got faster by 3.96 ps of arrival against 0.30 ps of earlier capture clock.

## What the tool did

Round 1 kept 1,325 edits and round 2 kept 413, each after one stop of the victim guide check, and the closing round kept 213 swaps. No back-out pass was needed. The change list has 1,645 swaps, 167 resizes and 139 removals. The run took 66.1 minutes, 45.5 of them at the memory gate while the core's noise runs and the drop's recovery held it, so 20.6 minutes of work.

| left alone (gain in nW) | recovery 2 | recovery 3 |
|---|---|---|
| removals, victim_window | 599 (8,476.6) | 85 (2,570.8) |
| removals, no_slack | 443 (8,490.1) | 782 (13,146.0) |
| swaps, memory_guard | 1,837 (5,910.0) | 1,925 (6,108.4) |
| swaps, no_slack | 2,661 (11,227.3) | 2,588 (11,188.9) |

The removals that the windows released are now mostly held by slack.

## Checks of the result

| check | outcome |
|---|---|
| frozen and equivalence (`signoff run signoff/l2.toml --only frozen,equiv`) | pass (91 s) |
| replay (`make replay-l2`) | same netlist, placement and wires (41.5 min, 33.6 of them at the memory gate) |
| no-edit reroute of the result's nets (`make noise-l2 NETS=build/run/l2/result_nets.txt`) | the 429 nets of the route lines rerouted on the start with no edit (10.3 min): every bar but leakage passes, which fails by construction; func WNS 52.5974 ps, fast hold WNS 6.6258 ps (bars_noise.tsv) |
| DRC (`make drc` of the result, then `make drc-compare` against the frozen runs/l2/noise/drc_bands.tsv) | fail: no rule outside sign-off's stock list has a marker at a new place, but four stock rules lie outside their bands (drc_compare.tsv) |

| stock rule | start | result | band |
|---|---|---|---|
| M1.S.6 | 263 | 267 | 261 to 265 |
| M4.S.4 | 3 | 4 | 3 to 3 |
| M4.S.5 | 404 | 418 | 398 to 410 |
| V5.M6.AUX.2 | 3,162 | 3,198 | 3,160 to 3,164 |

The result's route lines name 429 nets, where recovery 1's named 44 and the noise runs rerouted 305 each. The no-edit reroute of the same 429 nets on the start, streamed and swept the same way, passes the comparison with every stock rule inside its band (drc_compare_noedit.tsv). So the extra markers come from the edits themselves, the new wire and pin access around 139 removals and 167 resizes, and not from the number of rerouted nets. The router's own marker check, which the tool holds to the start's markers, passed in every round.

## Hold cells

hold_cells.tsv (scripts/noise/hold_table.tcl on the recovery, with the closing state) counts the start's 42 hold cells. One was removed, wire6178 (BUFx6f_ASAP7_75t_L) in front of wd_in[15] of four tag RAMs, which is the first removal at a macro pin on the L2. Its delivered fast hold slack was 12.4 to 27.5 ps above the prediction at its four endpoints. Of the others, 23 were left alone for slack, 8 for electrical limits, 5 for the memory guard, 3 for victim windows and 2 as port buffers.
