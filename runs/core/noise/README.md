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

## Not done yet

The DRC count bands of sign-off's stock rules, the target's last step (four streams and sweeps, start and three runs), had not ended when these settings were recorded, so there are no DRC bands for this start yet. The DRC bands of the start before the mend were removed with it.
