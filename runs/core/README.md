# Core runs

| record | what it holds |
|---|---|
| period.md | the stock-flow runs that set the core clock |
| start/ | the start's flow settings, judged figures, slack histograms and placement |
| frozen.sha256 | checksums of the sources, constraints and flow settings that the start is built from (scripts/freeze.sh) |
| noise/ | the three no-edit reroutes of the start, and the settings, timing bands and DRC count bands they gave |
| recovery1/ | the first full-size recovery, run before tuning with the default guards, judged, with its noise check and replay |
| recovery2/ | the recovery with the measured guards and bands, whose reroute rounds were reverted |
| recovery3/ | the recovery by swaps alone with the measured guards and bands, which passes every judged bar |
| trace/ | the coupling traces of the first two recoveries' WNS losses to the rerouted nets beside the paths |
| batch_cause/ | why giving up a batch in selection did not restore the state before it, and the fix |
| recovery4/ | the release recovery with reroute rounds behind the victim screen: every judged bar, with the hold-cell table |
| loop/ | the loop run with no reroute reserve, which makes back-out passes at full size |
| release/ | the release chain from a clean clone |
| drc/ | the start and the results streamed to GDS by the flow's own method and run through sign-off's DRC deck |
| recovery9/ | the release chain on the start of the mended RTL |
| placement.png | placement density of run 5 of period.md (1200 ps, 63% utilization), which closed at +98.6 ps slow-corner setup WNS in the flow's final report |

The picture in this folder comes from run 5 and not from a recorded start, because the start was not finished when it was made; start/placement.png is the start's own. Its twelve RAMs stand in columns with their pins turned to the logic, as blocks/core/flow/macro_place.tcl places them.
