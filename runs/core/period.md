# Core clock period

The core clock period was found by runs of the stock flow on core_top. We wanted the start's slow-corner setup WNS in the func mode positive and between 5 and 10% of the period, with the flow's own repair doing what it can. The bus clock is twice the core period and the debug clock four times it, so the three move together (blocks/core/sdc/periods.sdc).

Slack in the table is the worst setup slack at the slow corner over the merged SDC, as the flow's hooks print it after each stage (`SLACK` lines in the logs). Clocks are ideal up to detailed placement and propagated from the tree on. Parasitics are estimated up to global routing; the final column reads the OpenRCX SPEF for each corner. Sign-off is `signoff run --only timing,placement,routing` on the same database.

## Runs

| run | period (ps) | setup margin (ps) | utilization (%) | floorplan | placed | tree | global route | final | sign-off | what followed |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1000 | 30 | 58 | -108 | -162 | -67 | | | | stopped: the tree's repair ran 38 minutes and ended 67 ps short |
| 2 | 1150 | 30 | 58 | +31 | -60 | +31 | +14 | | | explored to global routing only |
| 3 | 1150 | 60 | 58 | +39 | -22 | +60 | +25 | +19 | +18.9, all passed | 1.6% of the period; repair after power recovery added |
| 4 | 1200 | 100 | 58 | +89 | -49 | +78 | +99 | +102 | +101.7, 20 pins over the slew limit | design repair given a 10% margin |
| 5 | 1200 | 100 | 63 | +89 | -29 | +73 | +98 | +99 | +98.6, 51 pins over the slew limit, 2 flops over the clock slew limit | RAM clock pins given buffers of their own |
| 6 | 1200 | 100 | 63 | +89 | -27 | | | | | stopped after the tree: two RAMs again shared a leaf |
| 7 | 1200 | 100 | 63 | +89 | -27 | +75 | +99 | +86 | +85.7, all passed | the start |

The setup margin is SETUP_SLACK_MARGIN, which every repair step aims for. "Placed" is after detailed placement, when only the floorplan's sizing pass has worked on timing. Utilization is CORE_UTILIZATION; sign-off counts about three points more at the end.

## What each run showed

Run 1 at 1000 ps left -108 ps after the floorplan's sizing pass and -162 ps once placed, with 81,000 ps of TNS. The repair after the tree worked for 2263 s and stopped at -67 ps on a path from a data-cache tag RAM, through the hit compare and the stall and next-fetch logic, into the address of an instruction-cache data RAM:

```
data_cache.g_macros.g_way[3].tag_ram/clk -> rd_out[12]       239.8 ps (10% derate)
23 gates of tag compare, stall and next-fetch select
instruction_cache.g_macros.g_way[0].data_ram/addr_in[4]      arrival 1240.0, required 1165.6, slack -74.4
```

So the stock flow's limit on this RTL lies near 1070 ps, and the run was stopped before global routing.

Run 2 at 1150 ps reached its 30 ps margin after the tree. At global routing the repair reached it again, and power recovery (RECOVER_POWER = 100) then took the worst slack down to 14 ps. The small core had shown the same at 1000 ps: 31.5 ps before recovery and 16.4 ps after it. Recovery downsizes along paths with positive slack and does not keep the worst slack where the repair left it.

Run 3 doubled the margin. It reached +60 ps after the tree and +50 ps at global routing, recovery took that to +25 ps, and routing and extraction ended at +18.9 ps. Sign-off agreed to the picosecond and passed every timing, placement and routing check, but 1.6% of the period is far below 5%, and utilization was 60.7% against the 65% we aim for.

The small core had also shown that recovery downsized a BUFx10 on the reset tree to a BUFx2 and left 88 pins at 600 ps of slew, against the 320 ps limit. Nothing in the stock flow repairs after recovery, so from run 4 on the flow runs repair_design and repair_timing once more after it, in the stock order and with the same margins (blocks/core/flow/post_global_route.tcl). That mends the slew and restores the setup margin on the paths that recovery took below it, while most of its resizing stays: in run 7 recovery resized 966 cells and the repair after it touched 140.

Run 4 moved to 1200 ps with a 100 ps margin. The tree's repair stopped at +78 ps and the first global-route repair at +81 ps; recovery took the slack to +41 ps and the added repair brought it back to +99 ps. It ended at +101.7 ps (8.5%), but sign-off found 20 pins at 330 ps of slew: global routing had estimated them just under the limit. SLEW_MARGIN and CAP_MARGIN of 10% keep design repair clear of that.

Run 5 moved the floorplan from 58% to 63% to end near 65%. Sign-off showed the same slew misses (the margin came after it started) and two flops at 69 ps of clock slew at the typical corner, against ASAP7's 60 ps. Both sat on a leaf net that also carried the clock pins of two RAMs (25 fF each), because each RAM had been hung on the nearest leaf. Each RAM now gets a BUFx12 of its own, fed from the net that feeds its nearest leaf buffer, so that it keeps the flops' latency without loading them. Run 6 had started with the slew margin only and was stopped once its tree showed two RAMs on one leaf again.

Run 7 has all of the above.

## Result

The core clock is 1200 ps. Run 7 is the start: its tree repair stopped at +75 ps, global routing ended at +99 ps after the repair that follows recovery, and routing and extraction left +85.7 ps, which sign-off confirms:

```
slack setup/func/SS   0.085687 ns  data_cache.g_macros.g_way[2].tag_ram/rd_out[4] to pipeline.ex_pc[2]$_DFFE_PN0P_/D
slack hold/func/FF    0.010457 ns
setup_slack_debug_SS_ns 0.334944
```

That is 7.1% of the period, inside the 5 to 10% we wanted, and about 130 ps above the limit that run 1 found. The worst path is again a tag RAM read into the pipeline. Runs 4, 5 and 7 share the period and the margin and ended between +86 and +102 ps, so a rerun of these settings should be expected to land between about 6 and 9%.

Not tried: a period between 1150 and 1200 ps with the repair after recovery, and settings that would move the limit itself (ABC_AREA, a different multiplier mapping), since those change the RTL's netlist rather than the flow around it.

## After the RTL mend

The core's RTL was mended for four faults (resets of one domain, minstret, the replacement tree, misaligned jump targets; e55ed92 and 32cc046), and the start was built again by the same rule. Every run below has the flow settings above, with design repair's slew margin at 20% from run 9 on.

| run | RTL | period (ps) | floorplan | placed | tree | global route | final | what followed |
|---|---|---|---|---|---|---|---|---|
| 8 | e55ed92 | 1200 | | | | | -99.7, 2 pins at 322 ps of slew | minstret counted in write-back again; slew margin 20% |
| 9 | 32cc046 | 1200 | -81.9 | -138.3 | +23.6 | +13.8 | | stopped: 1.2% of the period at global routing |
| 10 | 32cc046 | 1280 | -1.9 | -34.4 | +69.3 | +89.9 | +74.5 | the start |
| 11 | 32cc046 | 1300 | +18.1 | -76.3 | +82.2 | +98.6 | +98.1 | run beside run 10 |

Run 8 counted minstret as an instruction left the memory stage, which put the data cache's hit, through the stage's completion, at the head of the counter's 64-bit carry chain:

```
data_cache.g_macros.g_way[3].tag_ram/clk -> rd_out[9]            239.8 ps
tag compare, then 20 OR gates of the increment's carry
pipeline.minstret[63]$_DFF_PN0_/D    arrival 1508.9, required 1409.2, slack -99.7
```

The count is taken again from a registered write-back flag, and the flow's final report also showed two pins 2 ps over the 320 ps slew limit, as did the reduced core's first start (34 pins of one 105-pin net, up to 342 ps at the fast corner). Design repair works on global-routing estimates, so its margin went from 10 to 20%.

Run 9 left only 13.8 ps at global routing. Its floorplan was 171 ps below run 7's on the same period, which is more than the mend's logic explains: the floorplan stage of the RTL before the mend, run again here, read +88.7 ps, and of the mended RTL with the pipeline before the mend +42.0 ps, although the FIFO and cache changes add no logic to the pipeline's paths. Synthesis moves this much with small changes of the netlist, so the period was set again rather than the RTL tuned. Runs 10 and 11 went side by side and both landed in the window. Run 10, at 1280 ps with +74.5 ps (5.8%), is nearer the flow's limit and is the start. The bus and debug clocks follow at 2560 and 5120 ps, and sign-off's bound on maximum delays and the design's targets moved with them.
