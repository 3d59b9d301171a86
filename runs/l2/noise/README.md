# L2 noise runs, settings and bands

`make noise-runs-l2 GATE=scripts/memory_gate.sh` (scripts/noise/start_noise.sh) on the start of runs/l2/start, with blocks/l2/anahuac.cfg at its defaults and the tool of f4701a7. Each run rerouted its nets on the start with no edit and was judged as a result. The machine was shared with two core recoveries and the drop's flow, so the wall times include waits at the memory gate.

| run | nets | seed | passes | wall (min) | at the gate (min) | func setup WNS, slow (ps) | func hold WNS, fast (ps) |
|---|---|---|---|---|---|---|---|
| start | | | | | | 52.4501 | 6.7851 |
| dry (the dry proposal's nets) | 305 | | 1 | 8.3 | 0 | 52.5564 | 6.7707 |
| random | 305 | 29 | 1 | 29.8 | 22.3 | 52.6261 | 6.5963 |
| passes (a second sample in two passes of 161 and 144 nets) | 305 | 31 | 2 | 16.8 | 6.8 | 52.9135 | 6.8735 |

The dry proposal took 6.7 minutes. Setup TNS, hold violations and hold TNS stayed 0 in every run, and no run added a slew, capacitance or fanout pin.

## Spread and settings

spread.tsv is `make spread` over the three runs (the tool's slack from each run's last round, the judge's from its figures):

    spread: setup tool spread                      12.356 ps  line_buffer[107]$_DFFE_PN0P_/D in func_slow
    spread: setup judge spread                     12.355 ps  line_buffer[107]$_DFFE_PN0P_/D in func_slow
    spread: setup tool less judge at the start      0.319 ps  mem_req_wdata[16] in func_fast
    spread: hold  tool spread                      -7.038 ps  valid[384]$_DFF_PN0_/RESETN in func_fast
    spread: hold  tool less judge at the start      0.601 ps  mem_req_wdata[19] in func_slow
    spread: setup_noise_ps 13, lowest setup_guard_ps 13
    spread: hold_noise_ps 8, lowest hold_guard_ps 8

| setting | value | from |
|---|---|---|
| setup_noise_ps, setup_guard_ps | 13, 13 | worst setup spread 12.356 ps, and 0.319 ps of tool-to-judge difference |
| hold_noise_ps, hold_guard_ps | 8, 8 | worst hold spread 7.038 ps (a loss, on the reset pin of valid[384], which kept 197 ps of fast hold slack), and 0.601 ps of difference at the slow corner |
| hold_judge_difference_ps | 0 | the largest tool-less-judge fast hold difference was -0.295 ps (resp_rdata[7]), so the judge never read fast hold below the tool |
| bands | all 0 | every run raised func WNS and moved no TNS or hold count |

bands.tsv is spread's band table, frozen with bands.sha256 and named in the configuration (bands_table), before any recovery of the L2 was run. A func WNS band of 0 means that the result must keep the start's WNS exactly, in the judge's timing.

## Coupling spread

After the first recovery, scripts/noise/coupling.tcl split the same three runs by reach (`make coupling`, the start's floors and each run's last slack table and net lists; coupling_setting.tsv). An endpoint is reached in a run when a listed net lies on one of its paths within the noise allowance of its worst, and every other move comes from coupling alone.

| check | worst unreached move (ps) | worst reached move (ps) | setting |
|---|---|---|---|
| setup | 3.297 gain, dirty[260]/D, func_slow, dry | 12.356 gain, line_buffer[107]/D, func_slow, random | setup_coupling_ps 4 |
| hold | 1.614 gain, wd_in[29] of g_way[0].data_ram, func_slow, passes | 7.038 loss, valid[384]/RESETN, func_fast, dry | hold_coupling_ps 2 |

No search met the cap of 1000 paths. The rule and the script were written after the first recovery, and the figures come from the runs frozen before it. The frozen allowances, guards and bands above are unchanged.
