# Noise runs of the core start

`make noise-runs-core GATE=scripts/memory_gate.sh` (scripts/noise/start_noise.sh) on the start of runs/core/start (mended RTL, 1280 ps), with blocks/core/anahuac.cfg at its defaults and the tool of 2b16f95. Each run rerouted its nets on the start with no edit and was judged as a result. The three runs went side by side, and their heavy stages waited at the memory gate for each other, for a flow of the drop and for the reduced core's end-to-end test.

| run | nets | seed | passes | wall (min) | at the gate (min) | func setup WNS, slow (ps) | debug setup WNS, slow (ps) | fast hold WNS (ps) |
|---|---|---|---|---|---|---|---|---|
| start | | | | | | 74.5355 | 405.2895 | 7.7094 |
| dry (the dry proposal's nets) | 283 | | 1 | 19.3 | 1.8 | 74.6960 | 405.2858 | 7.7069 |
| random | 283 | 29 | 1 | 48.8 | 32.3 | 74.6183 | 405.3300 | 7.7145 |
| passes (a second sample in two passes of 185 and 98 nets) | 283 | 31 | 2 | 39.4 | 12.0 | 74.5810 | 405.5480 | 7.7093 |

The dry proposal took 17.4 minutes. Setup TNS, hold violations and hold TNS stayed 0 in every run, and no run added a slew, capacitance or fanout pin. figures_dry.tsv, figures_random.tsv and figures_passes.tsv are the judge's figures of each run.

## Spread and settings

spread.tsv is `make spread` over the three runs:

    spread: setup tool spread                     -8.606 ps  bus_req_wdata[20] in debug_fast
    spread: setup tool less judge at the start      9.795 ps  pipeline.muldiv.count[4]$_DFFE_PN0P_/D in debug_fast
    spread: hold  tool spread                      -4.402 ps  pipeline.mscratch[25]$_DFFE_PN0P_/RESETN in debug_slow
    spread: hold  tool less judge at the start      2.497 ps  bridge.write_count[0]$_DFFE_PN0P_/D in debug_fast
    spread: setup_noise_ps 9, lowest setup_guard_ps 19
    spread: hold_noise_ps 5, lowest hold_guard_ps 7

| setting | value | from |
|---|---|---|
| setup_noise_ps, setup_guard_ps | 9, 19 | worst setup spread 8.606 ps, and 9.795 ps of tool-to-judge difference |
| hold_noise_ps, hold_guard_ps | 5, 7 | worst hold spread 4.402 ps, and 2.497 ps of difference |
| hold_judge_difference_ps | 2.5 | the judge read fast hold up to 2.497 ps below the tool (bridge.write_count[0]/D) |
| setup_coupling_ps, hold_coupling_ps | 3, 2 | the worst moves that no rerouted net's path explains, 2.968 ps of setup (register_file[5][2]/D) and 1.386 ps of hold (mcycle[0]/D, slow corner) (coupling_setting.tsv, `make coupling` in the target, 182 s) |
| bands | debug setup WNS 0.0037 ps (the dry run), the rest 0 | bands.tsv |

Every run left func setup WNS above the start's, so its band is 0. bands.tsv is frozen with bands.sha256 and named in the configuration (bands_table), before any recovery of this start was run.

## DRC count bands

The target's last step was stopped before its sweeps ended, so it was run again by hand with the same commands: `make drc` on the start and on each run's result, four at a time through the memory gate (24 minutes each beside the drop's noise runs and a core recovery), then `make drc-bands` on the four folders. Sign-off's drc check passed on all four, and the deck ran on all 121 windows of the die.

| database | markers on the die | V5.M6.AUX.2 | M4.S.5 | M1.S.2 |
|---|---|---|---|---|
| start | 37,721 | 3,866 | 1,068 | 432 |
| dry | 37,687 | 3,876 | 1,028 | 430 |
| random | 37,722 | 3,873 | 1,062 | 434 |
| passes | 37,721 | 3,872 | 1,062 | 435 |

drc_bands.tsv holds the bands of the 48 stock rules, frozen with drc_bands.sha256 before any recovery of this start was compared. Six rules moved in some run: M4.S.5 (band 40), V5.M6.AUX.2 (10), M1.S.2 (3), M4.S.3 and M4.S.4 (2), V1.S.4 (1); every other rule kept the start's count in all three runs, so its band is 0. Every run added 6 to 10 V5.M6.AUX.2 markers to the start's.
