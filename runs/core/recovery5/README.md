# Core recovery 5: the release-1 start with the changed tool

`make recover-core GATE=scripts/memory_gate.sh` on the release-1 start, rebuilt from its frozen inputs on a new machine (`make start-core`, freeze check passing, judged figures equal to runs/core/start/figures.tsv in every row). The tool is that of f4701a7 (lib/ and bin/ unchanged since), which adds the changes of the third design review: near-critical hold below the hold guard, removals at macro pins within the pin's limits and the memory guard, the memory guard derived as 18 ps instead of 10, one hold-cell rule, back-out passes that put the checkpoint's wire back, and gate waits off the driver's clock. The configuration is blocks/core/anahuac.cfg with `stage_gate` added, and the bands are the frozen runs/core/noise/bands.tsv. Two other full-size runs and the drop's and the L2's flows shared the machine.

## Bars

All 28 bars pass (bars.tsv, judged figures in figures.tsv).

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 64,049.4 (-26.4%) | limit 69,589.4 | pass |
| func setup WNS, slow (ps) | 85.6870 | 85.6871 | 0.3858 | pass |
| debug setup WNS, slow (ps) | 334.9442 | 334.9403 | 0.0073 | pass |
| setup TNS, hold violations and hold TNS, both modes | 0 | 0 | 0 | pass |
| new slew, capacitance or fanout pins, every mode and corner | | 0 | | pass |
| standard-cell area (um2) | 3,982.7 | 3,973.3 | | pass |

Leakage by flavour went from 67,705.0 to 48,535.4 nW in SLVT, from 16,450.5 to 12,064.8 in LVT and from 2,831.2 to 3,449.2 in RVT. Cells went from 32,048 to 31,968. Fast hold WNS stayed at 10.4527 ps in both modes.

| check | command | outcome |
|---|---|---|
| frozen and equivalence | `signoff run signoff/core.toml --only frozen,equiv -D odb=build/run/core/recover/result/result.odb` | both pass (43 s) |
| replay | `make replay-core GATE=scripts/memory_gate.sh` | same netlist, placement and wires (882 s) |
| no-edit reroute of the result's nets | `make noise-core NETS=build/run/core/result_nets.txt GATE=scripts/memory_gate.sh` | the 194 nets of the route lines, rerouted on the start with no edit (17.4 min, 3.5 at the gate): every bar but leakage passes, which fails by construction (bars_noise.tsv); func WNS 85.6875 ps, debug 334.9432 ps, which used 0.0010 of its 0.0073 ps band |
| DRC | not run | the core still has no DRC band table |

## What the tool did

Round 1 kept 2,315 edits and round 2 kept 512, each after the victim screen had stopped its first ECO once, and the closing round kept 149 swaps. No back-out pass was needed. The change list has 2,816 swaps, 80 downsizes and 80 removals.

| reason left alone | candidates |
|---|---|
| no_target | 37,867 |
| dont_use | 12,589 |
| no_slack | 4,258 |
| memory_guard | 1,867 |
| clock_network | 1,574 |
| victim_window | 1,334 |
| electrical | 721 |
| port_buffer | 336 |
| superseded | 310 |
| victim_net | 40 |
| not_reached | 10 |
| victim_guides | 9 |

The release recovery (recovery4, memory guard 10 ps) saved 34.3% with 3,526 swaps. With the guard at 18 ps, 1,867 candidates are left alone for it, and the saving falls to 26.4%.

## Hold cells

hold_cells.tsv (scripts/noise/hold_table.tcl with HOLD_RESULT set to the closing state) counts 244 hold cells by the tool's rule among 2,775 removal candidates. None was removed (recovery4 removed 5):

| reason | hold cells |
|---|---|
| memory_guard | 108 |
| no_slack | 52 |
| electrical | 42 |
| victim_window | 39 |
| victim_net | 2 |
| superseded | 1 |

## Time

| stage | s | at the gate (s) |
|---|---|---|
| check, extraction, snapshot | 263 | 30 |
| propose, round 1 and 2 | 510 and 450 | |
| ECO, round 1 and 2 (screened ECO and the ECO again) | 507 and 588 | 391 and 60 |
| verify, round 1 and 2 | 90 and 88 | |
| closing round and its verify | 407 | |
| total | 2,906 | 482 |

The run took 56.5 minutes of wall time, 8.0 of them at the memory gate, so 48.5 minutes against the 180-minute limit.
