# L2 recovery 1: the first recovery, as it came out

`make recover-l2 GATE=scripts/memory_gate.sh` on the L2 start (runs/l2/start) with blocks/l2/anahuac.cfg of eccecb4: the noise settings and frozen bands of runs/l2/noise, the defaults otherwise (two reroute rounds, victim screen on, memory guard 18 ps), and the tool of f4701a7. Nothing was changed for it. The DRC band table was frozen while this run went on, from the start and its three no-edit reroutes only.

## Bars

14 of 15 bars pass (bars.tsv, judged figures in figures.tsv). Leakage fails.

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 71,058.0 | 61,695.7 (-13.2%) | limit 56,846.4 | fail |
| func setup WNS, slow (ps) | 52.4501 | 52.5127 | 0 | pass |
| setup TNS, hold violations and hold TNS | 0 | 0 | 0 | pass |
| new slew, capacitance or fanout pins, every corner | | 0 | | pass |
| standard-cell area (um2) | 1,856.1 | 1,852.0 | | pass |

SLVT leakage went from 61,435.8 to 52,462.1 nW, LVT from 8,961.5 to 8,437.2 and RVT from 660.8 to 796.4. Cells went from 13,669 to 13,630, SLVT cells from 3,543 to 2,891. Fast hold WNS went from 6.7851 to 6.7005 ps.

## What the tool did

Round 1 kept 919 edits and round 2 kept 222, each after the victim screen had stopped its first ECO once, and the closing round kept 59 swaps. No back-out pass was needed. The change list has 1,154 swaps, 7 downsizes and 39 removals. The run took 17.5 minutes with no wait at the gate.

## Cause

The bar needs 14,211.6 nW. The run saved 9,362.3, and report.tsv shows where the rest was left (gain in nW at typical, as the tool ranks it):

| left alone | candidates | gain (nW) |
|---|---|---|
| removals, victim_window | 999 | 13,136.8 |
| swaps, no_slack | 2,765 | 11,887.3 |
| swaps, memory_guard | 2,358 | 9,551.6 |
| removals, electrical | 414 | 2,334.3 |
| resizes, victim_window | 693 | 1,651.0 |

The gains do not add, since the candidates share slack, but two causes stand out.

- Victim windows. The frozen func WNS band is 0, and the setup noise allowance is 13 ps, so every endpoint within 13 ps of the WNS of 52.45 ps is near-critical: 50 setup endpoints at the slow corner and 2 hold endpoints at the fast corner, with 221 victim nets whose start wire occupies 3,080 of the die's 34,034 gcell positions (over all levels) before widening (snapshot/windows.tsv). The RAM tiers leave the logic in the band between them and in the channels, so the widened windows of those nets cover most of the placed logic, and 999 buffer removals whose nets run there were held back. That gain alone is 18.5% of the start's leakage.
- Memory guard. Almost every path of the slice starts or ends at a RAM, so the 18 ps guard applies nearly everywhere, and the swaps that it stopped carried 9.6 uW. The guard is derived from the flop's typical-to-fast change of clock-to-output and hold, which is a hold effect at the fast corner, yet the swaps that it stops are limited by setup. The SDC already derates the RAMs' single view by 10% (21.8 ps of the 218 ps clock-to-output, late and early), which the derivation leaves out.

## Hold cells

hold_cells.tsv (scripts/noise/hold_table.tcl with HOLD_RESULT set to the closing state) counts the start's 42 hold cells. None was removed: 33 were left alone for the memory guard, 6 for slack, 2 as port buffers and 1 for a victim window.

## Checks of the result

| check | outcome |
|---|---|
| frozen and equivalence (`signoff run signoff/l2.toml --only frozen,equiv`) | pass (25 s) |
| replay (`make replay-l2`) | same netlist, placement and wires (588 s) |
| no-edit reroute of the result's nets (`make noise-l2 NETS=build/run/l2/result_nets.txt`) | the 44 nets of the route lines rerouted on the start with no edit (5.7 min): every bar but leakage passes, which fails by construction; func WNS 52.6193 ps, above the start (bars_noise.tsv) |
| DRC (`make drc` of the result, then `make drc-compare` against the frozen runs/l2/noise/drc_bands.tsv) | pass: every stock rule within its band, and no other rule with a marker at a new place in the 36 windows that sign-off checked in both runs (drc_compare.tsv) |
