# Noise runs of the drop's start, settings and bands

These runs were made on the drop's start before the RTL mend (inputs of ad92a7f, 1240 ps). Their band tables were removed when that start was replaced (runs/core_drop/period.md, run 6); the new start has no noise runs yet. The bands and settings below are kept as that start's record, and the tables can be read at 6ba9b93.

`make noise-runs-core_drop GATE=scripts/memory_gate.sh` (scripts/noise/start_noise.sh) on the start of runs/core_drop/start, with blocks/core/anahuac_drop.cfg at its defaults and the tool of f4701a7 (checkout at b8b7854). Each run rerouted its nets on the start with no edit and was judged as a result.

The three runs went side by side. The random and passes runs were killed by the kernel in their first extraction, since the gate's estimate of 19 GB let three extractions start together and each took 24.9 to 27.1 GB. Both were run again with the same samples and the drop's own estimates (extract 28 GB), and the spread, the streams and the DRC sweeps followed, with the commands of start_noise.sh. The DRC streams first failed because stream.sh took the core's flow configuration from the drop's source copy, and were run again after that fix (0f0f06c).

| run | nets | seed | passes | wall (min) | at the gate (min) | func setup WNS, slow (ps) | debug setup WNS, slow (ps) | fast hold WNS (ps) |
|---|---|---|---|---|---|---|---|---|
| start | | | | | | 85.5370 | 353.0051 | 10.3082 |
| dry (the dry proposal's nets) | 424 | | 1 | 17.5 | 1.7 | 85.5332 | 353.0040 | 10.4959 |
| random | 424 | 29 | 1 | 18.0 | 1.8 | 85.5555 | 353.0939 | 10.5387 |
| passes (a second sample in two passes of 258 and 166 nets) | 424 | 31 | 2 | 58.2 | 33.6 | 85.9822 | 352.9120 | 10.3574 |

Setup TNS, hold violations and hold TNS stayed 0 in every run, and no run added a slew, capacitance or fanout pin.

## Spread and settings

spread.tsv is `make spread` over the three runs:

    spread: setup tool spread                     -11.736 ps  instruction_cache.g_macros.g_way[1].data_ram/wd_in[9] in func_fast
    spread: setup tool less judge at the start      8.553 ps  pipeline.muldiv.count[0]$_DFFE_PN0P_/D in debug_fast
    spread: hold  tool spread                      -6.631 ps  pipeline.ex_rs1_value[19]$_DFFE_PN0P_/D in debug_slow
    spread: hold  tool less judge at the start      2.352 ps  bridge.write_count[0]$_DFFE_PN0P_/D in debug_fast
    spread: setup_noise_ps 12, lowest setup_guard_ps 21
    spread: hold_noise_ps 7, lowest hold_guard_ps 9

| setting | value | from |
|---|---|---|
| setup_noise_ps, setup_guard_ps | 12, 21 | worst setup spread 11.736 ps, and 8.553 ps of tool-to-judge difference |
| hold_noise_ps, hold_guard_ps | 7, 9 | worst hold spread 6.631 ps, and 2.352 ps of difference |
| hold_judge_difference_ps | 2.4 | the judge read fast hold up to 2.352 ps below the tool (bridge.write_count[0]/D) |
| setup_coupling_ps, hold_coupling_ps | 4, 7 | the worst moves that no rerouted net's path explains, 3.712 ps of setup (register_file[26][23]/D) and 6.631 ps of hold (ex_rs1_value[19]/D, slow corner) (coupling_setting.tsv) |
| bands | func setup WNS 0.0038 ps, debug setup WNS 0.0931 ps, the rest 0 | bands.tsv |

bands.tsv is frozen with bands.sha256 and named in the configuration (bands_table), before any recovery of the drop was run.

## DRC bands

Sign-off's drc check passed on the start and on all three streams (verdict PARTIAL, 0 violations outside its stock rules; 14,591 stock markers on the start, 14,586 to 14,612 on the reroutes). `make drc-bands` over the four sweeps gives drc_bands.tsv with 48 stock rules, frozen with drc_bands.sha256 before the drop's recovery was judged. The widest bands are M4.S.5 (44 of 1,268) and V5.M6.AUX.2 (14 of 4,039).
