# Noise runs of the drop's start, settings and bands

`make noise-runs-core_drop GATE=scripts/memory_gate.sh` (scripts/noise/start_noise.sh) on the start of runs/core_drop/start (mended RTL, 1320 ps), with blocks/core/anahuac_drop.cfg at its defaults and the tool of 009d260. Each run rerouted its nets on the start with no edit and was judged as a result. The three runs went side by side, and their heavy stages waited at the memory gate for each other and for the release-1 core's DRC sweeps and release chain. The records of the noise runs on the drop's start before the RTL mend (1240 ps) can be read at 009d260.

| run | nets | seed | passes | wall (min) | at the gate (min) | func setup WNS, slow (ps) | debug setup WNS, slow (ps) | fast hold WNS (ps) |
|---|---|---|---|---|---|---|---|---|
| start | | | | | | 81.2953 | 494.2861 | 6.8421 |
| dry (the dry proposal's nets) | 416 | | 1 | 30.0 | 14.3 | 81.4676 | 494.2888 | 7.0907 |
| random | 416 | 29 | 1 | 37.9 | 23.5 | 81.2820 | 494.2894 | 6.9191 |
| passes (a second sample in two passes of 264 and 152 nets) | 416 | 31 | 2 | 64.5 | 40.6 | 81.4685 | 494.6790 | 7.0896 |

The dry proposal took 34.9 minutes. Setup TNS, hold violations and hold TNS stayed 0 in every run, and no run added a slew, capacitance or fanout pin. figures_dry.tsv, figures_random.tsv and figures_passes.tsv are the judge's figures of each run.

## Spread and settings

spread.tsv is `make spread` over the three runs:

    spread: setup tool spread                       8.028 ps  pipeline.g_multiplier.multiplier.low_stage[2]$_DFFE_PP_/D in func_fast
    spread: setup tool less judge at the start      7.203 ps  pipeline.btb_update_target[13]$_DFF_P_/D in func_fast
    spread: hold  tool spread                      -3.881 ps  pipeline.mem_result[24]$_DFFE_PN0P_/RESETN in debug_slow
    spread: hold  tool less judge at the start      2.833 ps  bridge.write_count[0]$_DFFE_PN0P_/D in debug_fast
    spread: setup_noise_ps 9, lowest setup_guard_ps 16
    spread: hold_noise_ps 4, lowest hold_guard_ps 7

| setting | value | from |
|---|---|---|
| setup_noise_ps, setup_guard_ps | 9, 16 | worst setup spread 8.028 ps, and 7.203 ps of tool-to-judge difference |
| hold_noise_ps, hold_guard_ps | 4, 7 | worst hold spread 3.881 ps, and 2.833 ps of difference |
| hold_judge_difference_ps | 2.9 | the judge read fast hold up to 2.833 ps below the tool (bridge.write_count[0]/D) |
| setup_coupling_ps, hold_coupling_ps | 4, 2 | the worst moves that no rerouted net's path explains, 3.733 ps of setup (register_file[10][12]/D, dry run) and 1.954 ps of hold (a data-cache tag RAM's wd_in[12], slow corner, random run) (coupling_setting.tsv, `make coupling` in the target, 195 s) |
| bands | func setup WNS 0.0133 ps (the random run), the rest 0 | bands.tsv |

The dry and passes runs left func setup WNS above the start's, and the random run 0.0133 ps under it. Debug setup WNS rose in every run, so its band is 0. bands.tsv is frozen with bands.sha256 and named in the configuration (bands_table), before any recovery of this start was run.

## DRC count bands

The target's last step streamed the start and each run's result with `make drc`, four at a time through the memory gate (19 to 30 minutes each), and made the bands with `make drc-bands`. Sign-off's drc check passed on all four, and the deck ran on all 121 windows of the die.

| database | markers on the die | V5.M6.AUX.2 | M4.S.5 | M5.S.5 | M1.S.2 |
|---|---|---|---|---|---|
| start | 39,620 | 4,001 | 1,328 | 108 | 467 |
| dry | 39,566 | 4,007 | 1,280 | 100 | 466 |
| random | 39,614 | 4,012 | 1,314 | 108 | 466 |
| passes | 39,625 | 4,009 | 1,326 | 106 | 467 |

drc_bands.tsv holds the bands of the 48 stock rules, frozen with drc_bands.sha256 before any recovery of this start was compared. Eight rules moved in some run, the widest M4.S.5 (band 48), V5.M6.AUX.2 (11) and M5.S.5 (8); every other rule kept the start's count in all three runs, so its band is 0. Every run added 6 to 11 V5.M6.AUX.2 markers to the start's.
