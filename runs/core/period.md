# Core clock period

The core clock period was found by runs of the stock flow on core_top. We wanted the start's slow-corner setup WNS in the func mode positive and between 5 and 10% of the period, with the flow's own repair doing what it can. The bus clock is twice the core period and the debug clock four times it, so the three move together (blocks/core/sdc/periods.sdc).

Slack in the table is the worst setup slack at the slow corner over the merged SDC, as the flow's hooks print it after each stage (`SLACK` lines in the logs). Clocks are ideal up to detailed placement and propagated from the tree on. Parasitics are estimated up to global routing; the final column reads the OpenRCX SPEF for each corner. Sign-off's figure for the same database is given where it was run.

## Runs

| run | period (ps) | setup margin (ps) | utilization (%) | floorplan | placed | tree | global route | final | sign-off | what followed |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1000 | 30 | 58 | -108 | -162 | -67 | | | | stopped: the tree's repair ran 38 minutes and ended 67 ps short |
| 2 | 1150 | 30 | 58 | +31 | -60 | +31 | +14 | | | explored to global routing only |
| 3 | 1150 | 60 | 58 | +39 | -22 | +60 | +25 | +19 | +18.9 | closes, but at 1.6% of the period |
| 4 | 1200 | 100 | 58 | | -49 | +78 | +99 | | | |
| 5 | 1200 | 100 | 63 | +89 | -29 | | | | | |

"Placed" is after detailed placement, when only the floorplan's sizing pass has worked on timing. The setup margin is SETUP_SLACK_MARGIN, which every repair step aims for. Runs 4 and 5 also repair once more after power recovery (below).

## What each run showed

Run 1 at 1000 ps left -108 ps after the floorplan's sizing pass and -162 ps once placed, with 81,000 ps of TNS. The repair after the tree worked for 2263 s and stopped at -67 ps on a path from a data-cache tag RAM, through the hit compare and the stall and next-fetch logic, into the address of an instruction-cache data RAM:

```
data_cache.g_macros.g_way[3].tag_ram/clk -> rd_out[12]       239.8 ps (10% derate)
23 gates of tag compare, stall and next-fetch select
instruction_cache.g_macros.g_way[0].data_ram/addr_in[4]      arrival 1240.0, required 1165.6, slack -74.4
```

So the stock flow's limit on this RTL lies near 1070 ps, and the run was stopped before global routing.

Run 2 at 1150 ps reached its 30 ps margin after the tree. At global routing the repair again reached it, and power recovery (RECOVER_POWER = 100) then took the worst slack down to 14 ps. The small core showed the same: 31.5 ps before recovery and 16.4 ps after it. Recovery downsizes paths with positive slack and does not keep the worst slack where the repair left it.

Run 3 doubled the margin. It reached +60 ps after the tree and +50 ps at global routing, recovery took that to +25 ps, and detailed routing and extraction ended at +18.9 ps. Sign-off agreed to the picosecond and passed every timing, placement and routing check, but 1.6% of the period is not near enough to 5%. Its utilization was 60.7%, below the 65% we aim for.

We also found in the small core that recovery downsized a BUFx10 on the reset tree to a BUFx2 and left 88 pins at 600 ps of slew, against the 320 ps limit. Nothing in the stock flow repairs after recovery, so the flow now runs repair_design and repair_timing once more after it, in the stock order and with the same margins (blocks/core/flow/post_global_route.tcl). That mends the slew and gives back the setup margin on the few paths that recovery took below it, while most of its resizing stays (run 4: 982 cells resized by recovery, 72 touched by the repair after it).

Run 4 moved to 1200 ps with a 100 ps margin. The tree's repair stopped at +78 ps and the first global-route repair at +81 ps. Recovery took the slack to +41 ps and the added repair brought it back to +99 ps.

Run 5 is run 4 with the floorplan at 63% instead of 58%, to end near 65%.

## Result
