# Core clock period after the drop

The rule is the release-1 core's: the start's slow-corner WNS in func must be positive and within 5 to 10% of the period. The drop kept 1200 ps unless its start broke that rule.

| run | core clock | bus and debug clocks | func setup WNS, slow | share of the period | outcome |
|---|---|---|---|---|---|
| 1 | 1200 ps | 2400 and 4800 ps | 57.0073 ps (judged; the flow's final report read 57.0) | 4.75% | under the window, so the period is set again |
| 2 | 1240 ps | 2480 and 4960 ps | 85.5370 ps (judged; the flow read 85.5) | 6.9% | the start (start/) |

Run 1 is the stock flow on the drop's RTL with every release-1 setting (`make start-core_drop` on f4701a7's sources). It was judged (`make judge-start-core_drop`, debug WNS 325.1674 ps, hold WNS 10.1010 ps at fast, 36,105 standard cells) and a dry proposal was run on it before the WNS was read against the rule; that start was then dropped, with its noise runs, before any of them finished. The drop lengthens the paths that set the WNS, so 57 ps was left where the release-1 RTL left 85.7 ps. The release-1 record (runs/core/period.md) shows 50 ps more of period bringing 67 ps more of WNS, so 40 ps more was chosen to land near the middle of the window.

The drop's period lives in its own SDC files (blocks/core/sdc_drop), which source the release-1 constraints (blocks/core/sdc/common.sdc), so the release-1 start keeps its inputs and its frozen check.

## After the RTL mend

The mend of the core's RTL (e55ed92 and 32cc046) reaches the drop's pipeline too, and its start is built again by the same rule, with design repair's slew margin at 20%.

| run | period (ps) | floorplan | placed | tree | global route | final | outcome |
|---|---|---|---|---|---|---|---|
| 3 | 1240 | +13.3 | -17.1 | +54.0 | +30.4 | | stopped: 2.5% of the period at global routing |
| 4 | 1300 | +72.5 | +9.1 | +83.4 | +66.3 | PSM-0069 | the final report's power-grid check failed |
| 5 | 1320 | +71.9 | -73.4 | +99.3 | +82.4 | PSM-0069 | the same |
| 6 | 1320 | +71.9 | -43.6 | +96.4 | +82.7 | +81.3 (6.2%) | the start, with the RAM moved onto the straps |

Runs 4 and 5 routed and extracted, but the final report stopped on the power grid's connectivity check:

```
[WARNING PSM-0039] Unconnected instance data_cache.g_macros.g_way\[3\].tag_ram/VDD at location (80.889um, 75.888um).
[ERROR PSM-0069] Check connectivity failed on VDD.
```

A tag RAM (fakeram7_64x21) is 5.51 um wide, and its power rails on M4 span 5.414 um, while the platform's M5 straps, which the macro grid connects to M4, repeat every 5.4 um. A RAM therefore reaches a strap pair only where its x position puts one inside its rails, and the macro placement script places the columns by the core's edges alone. The core size follows the synthesized area, so one start connects every RAM and another leaves one out.

The drop's flow now places its macros with the release-1 script and then moves each RAM whose rails hold no strap pair toward the middle until they hold one (blocks/core/flow_drop/macro_place.tcl). On run 5's floorplan it moved data_cache way 3's tag RAM by 0.291 um and no other RAM, and run 6 did the same, passed the power-grid check and ended at +81.3 ps, 6.2% of 1320 ps, with no slew, capacitance or fanout violation in the flow's report. The bus and debug clocks follow at 2640 and 5280 ps, and the design's targets and sign-off's bound on maximum delays moved with them.
