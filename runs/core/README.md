# Core runs

| record | what it holds |
|---|---|
| period.md | the stock-flow runs that set the core clock |
| start/README.md | the start's flow settings; its judged figures are still to come |
| frozen.sha256 | checksums of the sources, constraints and flow settings that the start is built from (scripts/freeze.sh) |
| placement.png | placement density of run 5 of period.md (1200 ps, 63% utilization), which closed at +98.6 ps slow-corner setup WNS in the flow's final report |

The picture comes from run 5 and not from a recorded start, because the start was not finished when it was made. Its twelve RAMs stand in columns with their pins turned to the logic, as blocks/core/flow/macro_place.tcl places them.
