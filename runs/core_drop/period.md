# Core clock period after the drop

The rule is the release-1 core's: the start's slow-corner WNS in func must be positive and within 5 to 10% of the period. The drop kept 1200 ps unless its start broke that rule.

| run | core clock | bus and debug clocks | func setup WNS, slow | share of the period | outcome |
|---|---|---|---|---|---|
| 1 | 1200 ps | 2400 and 4800 ps | 57.0073 ps (judged; the flow's final report read 57.0) | 4.75% | under the window, so the period is set again |
| 2 | 1240 ps | 2480 and 4960 ps | 85.5370 ps (judged; the flow read 85.5) | 6.9% | the start (start/) |

Run 1 is the stock flow on the drop's RTL with every release-1 setting (`make start-core_drop` on f4701a7's sources). It was judged (`make judge-start-core_drop`, debug WNS 325.1674 ps, hold WNS 10.1010 ps at fast, 36,105 standard cells) and a dry proposal was run on it before the WNS was read against the rule; that start was then dropped, with its noise runs, before any of them finished. The drop lengthens the paths that set the WNS, so 57 ps was left where the release-1 RTL left 85.7 ps. The release-1 record (runs/core/period.md) shows 50 ps more of period bringing 67 ps more of WNS, so 40 ps more was chosen to land near the middle of the window.

The drop's period lives in its own SDC files (blocks/core/sdc_drop), which source the release-1 constraints (blocks/core/sdc/common.sdc), so the release-1 start keeps its inputs and its frozen check.
