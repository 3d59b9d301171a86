# Core recovery 6: the release-1 start with the memory guard by side and the coupling limits

`make recover-core GATE=scripts/memory_gate.sh` on the release-1 start with the tool and blocks/core/anahuac.cfg of ed7ccca, the tool of the L2's third recovery. The changes since recovery 5 are methods made for the L2: the memory guard by corner, check and side with the SDC's derates counted, and near-critical setup and hold limits from the coupling spread. The core's coupling spreads, 2 ps of setup and 2 ps of hold, come from its three streamed no-edit reroutes (runs/core/noise), and its frozen allowances, guards and bands are unchanged. The hold limit is the coupling spread plus the judge's 2.7 ps, 4.7 ps against the guard of 13 ps.

Snapshot marked 7 func and 4 debug setup endpoints and no hold endpoint, with 101 victim nets and 3,325 window rows, where recovery 5 marked 18 and 19 setup and 10 and 10 hold endpoints with 5,552 window rows.

## Bars

28 of 28 bars pass (bars.tsv, judged figures in figures.tsv).

| bar | start | recovery 5 | recovery 6 | limit or band |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 64,049.4 (-26.4%) | 58,104.1 (-33.2%) | 69,589.4 |
| func setup WNS, slow (ps) | 85.6870 | | 85.6737 | 85.3012 |
| debug setup WNS, slow (ps) | 334.9442 | | 334.9407 | 334.9369 |
| fast hold WNS, func and debug (ps) | 10.4566 | | 10.4498 | violations and TNS band 0 |
| standard-cell area (um2) | 3,982.7 | 3,973.3 | 3,972.6 | not larger |

## What the tool did

Round 1 kept 2,956 edits and round 2 kept 664, each after one stop of the victim guide check, and the closing round kept 73 swaps. No back-out pass was needed. The change list has 3,516 swaps, 91 resizes and 86 removals, and 5 of the removals are hold cells by the rule (88 kept for slack, 64 for electrical limits, 62 for victim windows, 21 for the memory guard). The run took 75.3 minutes, 10.5 of them at the memory gate. The machine also ran the drop's recovery, the L2's checks and CI, and the first propose took 20.0 minutes against 11 for the dry proposal of the noise runs.

## Hold cells

hold_cells.tsv (scripts/noise/hold_table.tcl on the recovery, with the closing state) counts the start's 244 hold cells. Five were removed, all BUFx2 buffers in front of the data cache's tag RAMs (wd_in pins of four ways each), where recovery 5 with the 18 ps guard removed none. Their delivered fast hold slack was 0.68 to 3.22 ps above the prediction at all 40 endpoint rows. Of the others, 88 were left alone for slack, 64 for electrical limits, 62 for victim windows, 21 for the memory guard, 3 as superseded and 1 as a victim net.

## Checks of the result

| check | outcome |
|---|---|
| frozen and equivalence (`signoff run signoff/core.toml --only frozen,equiv`) | pass (42 s) |
| replay (`make replay-core`) | same netlist, placement and wires (885 s) |
| no-edit reroute of the result's nets (`make noise-core NETS=build/run/core/result_nets.txt`) | the 226 nets of the route lines rerouted on the start with no edit (14.0 min): every bar but leakage passes, which fails by construction; func WNS 85.6870 ps, debug WNS 334.9460 ps (bars_noise.tsv) |
| DRC (`make drc` of the result, then `make drc-compare` against the frozen runs/core/noise/drc_bands.tsv) | fail: no rule outside sign-off's stock list has a marker at a new place, and 47 stock rules lie inside their bands, but V5.M6.AUX.2 has 3,842 markers against a band of 3,813 to 3,829 (start 3,821) (drc_compare.tsv) |

A no-edit reroute of the same 226 nets, streamed and swept the same way, also fails the comparison, on M4.S.5 (1,134 markers against 1,112 to 1,128) while its V5.M6.AUX.2 lies inside the band (drc_compare_noedit.tsv). So the core's DRC bands from three reroutes are too narrow for M4.S.5, and V5.M6.AUX.2 grows with the edits, as on the L2.
