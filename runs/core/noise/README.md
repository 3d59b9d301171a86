# Noise runs on the core start

Two no-edit reroutes of the full-size start (runs/core/start), run before any setting of the tool was changed from its defaults, as the specification's "Judging and bars" asks. Each rerouted and re-extracted a list of 390 nets and edited nothing (`anahuac-pwr recover -no_edits -nets`), and each result was judged by `make judge` in fresh sign-off and sta processes. spread.tsv is the output of scripts/noise/spread.tcl (`make spread`) over the judged start, both judged runs, the tool's start slacks and the tool's slacks of each run; figures_dry.tsv and figures_random.tsv are the judge's figures tables, written before the judge took leakage from the Liberty, so their leakage rows are OpenSTA's report_power figures. No band depends on them.

| run | nets | tool commit | tool time |
|---|---|---|---|
| dry | the 390 nets that a dry proposal's resizes and removals would reroute (`recover -dry_run`, 3,231 edits proposed in 728 s) | 40256bc | 23.3 min, ECO 893 s |
| random | 390 signal nets off the clock network out of 31,796, drawn by scripts/noise/sample_nets.tcl with seed 29 | 85cfdd2 | 18.8 min, ECO 665 s |

The random run was started three times. The first two stopped with SIGKILL when the kernel ran out of memory (extraction at 19 GB, then the ECO's marker count at 26 GB) while other full-size runs shared the machine; the third ran alone in its heavy stages. Two such stages are never run side by side since.

## Spread

| | setup | hold |
|---|---|---|
| worst endpoint spread, tool's timing | 11.710 ps (instruction_cache.plru[22] reset pin, debug slow, dry) | 9.484 ps (pipeline.ex_target[23] reset pin, debug fast, dry) |
| worst endpoint spread, judge's timing | 11.710 ps (pipeline.ex_pc[27] reset pin, func slow, dry) | 9.623 ps (pipeline.ex_pc[24] reset pin, debug typical, dry) |
| worst difference of the tool's start slack from the judge's | 8.429 ps (pipeline.muldiv.count[3]/D, fast) | 2.700 ps (bridge.write_count[0]/D, fast) |
| noise allowance (worst tool spread, rounded up) | 12 ps | 10 ps |
| lowest guard (worst spread plus the difference, rounded up) | 21 ps | 13 ps |

The dry run's worst moves are on reset pins (recovery and removal checks), since its list holds part of the reset fan-out. Without reset pins its worst is 6.6 ps for setup and 4.0 ps for hold, both on D pins; the random run's worst is 5.0 ps and 1.5 ps. At the slow corner the tool and the judge agree within 0.57 ps on every endpoint, and every endpoint name matched (0 unmatched in each scene).

## Bands

A figure's band is its worst move from the start over the two runs, in the direction that worsens it. bands.tsv holds the band of every banded bar, and bands.sha256 its checksum. The judge's bars take their bands from this table alone, and scripts/judge/compare.tcl refuses a band table whose path is not listed in bands.sha256 or whose checksum differs. Both were made from the figures tables in this repository:

```
make spread START_FIGURES=runs/core/start/figures.tsv \
    NOISE_FIGURES="runs/core/noise/figures_dry.tsv runs/core/noise/figures_random.tsv" OUT=runs/core/noise
sha256sum runs/core/noise/bands.tsv > runs/core/noise/bands.sha256
```

The start's figures.tsv was then judged again with leakage from the Liberty. Its timing rows did not change, and the same command gives the same checksum.

| figure | start | dry | random | band |
|---|---|---|---|---|
| func setup WNS, slow (ps) | 85.687 | 85.301 | 85.706 | 0.386 (0.3858 in bands.tsv) |
| debug setup WNS, slow (ps) | 334.944 | 335.049 | 334.937 | 0.007 (0.0073 in bands.tsv) |
| setup TNS, slow, both modes | 0 | 0 | 0 | 0 |
| hold violations and TNS, fast, both modes | 0 | 0 | 0 | 0 |

These went into blocks/core/anahuac.cfg at e7483e1 (setup_noise_ps 12, hold_noise_ps 10, setup_guard_ps 21, hold_guard_ps 13, setup_wns_band_ps {func 0.386 debug 0}, both TNS bands 0). The debug WNS band was written as 0 from the dry run before the random run's judgement came in; the tool's check is therefore 0.007 ps stricter than the bar.

## What it decided

- The defaults of 4 and 3 ps for the noise allowance, and guards of 10 and 5 ps, were below what a reroute does on this block.
- The bands of WNS are a fraction of a picosecond while single endpoints move by up to 12 ps. Two samples of one figure make a thin band: the dry run alone moved func WNS by 0.386 ps, about as much as the first recovery's whole round 1 (0.418 ps), since that round rerouted the same nets.

## Streamed no-edit reroutes for the DRC bands and the coupling spread

The DRC comparison needs at least three streamed no-edit reroutes of the start, so `make noise-runs-core GATE=scripts/memory_gate.sh` was run on the release-1 start with the tool of f4701a7 (checkout at b8b7854). Its random and passes runs were killed by the kernel in their first extraction, when the gate's estimate of 19 GB let three extractions start together and each took 24.9 GB, and were run again with the same samples and estimates of 26 GB for extraction and 28 GB for an ECO. The timing settings and bands above stay frozen, and these runs only check them.

| run | nets | seed | passes | wall (min) | at the gate (min) | func setup WNS, slow (ps) | debug setup WNS, slow (ps) | fast hold WNS (ps) |
|---|---|---|---|---|---|---|---|---|
| start | | | | | | 85.6870 | 334.9442 | 10.4566 |
| dry (the dry proposal's nets) | 177 | | 1 | 35.8 | 19.8 | 85.6875 | 334.9374 | 10.4575 |
| random | 177 | 29 | 1 | 41.2 | 25.3 | 85.6791 | 334.9356 | 10.4508 |
| passes (two passes of 106 and 71 nets) | 177 | 31 | 2 | 71.9 | 48.2 | 85.4991 | 334.9810 | 10.4998 |

Each run judged against the frozen bands (`make compare`) passes every timing bar but one: the random run took debug setup WNS 0.0086 ps below the start, past its frozen band of 0.0073 ps. The band from the two runs of the first table was too narrow, and that is recorded as a failure of the band. Their worst endpoint spreads, 6.35 ps of setup and 4.07 ps of hold, lie inside the frozen allowances of 12 and 10 ps.

Sign-off's drc check passed on the start and all three streams (verdict PARTIAL, 0 violations outside its stock rules, 13,072 to 13,080 stock markers against 13,075). `make drc-bands` over the four sweeps gives drc_bands.tsv with 48 stock rules, frozen with drc_bands.sha256. The widest bands are M4.S.5 and V5.M6.AUX.2, 8 markers each.

scripts/noise/coupling.tcl over the same runs, with the frozen allowances, gives setup_coupling_ps 2 and hold_coupling_ps 2 (coupling_setting.tsv): no endpoint that a rerouted net's path misses moved by more than 1.879 ps of setup (data_cache.victim[0]/D, func fast) or 1.595 ps of hold (bus_req_addr[10], func slow).
