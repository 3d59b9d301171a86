# Coupling losses of the two reroute recoveries

Both full-size recoveries that rerouted lost slow-corner setup slack on an endpoint that no edit touched: the second recovery's round 1 on the debug path to `instruction_cache.held_data[3]/D` (334.944 to 334.155 ps, reverted), and the first recovery's committed result on the func path to `pipeline.ex_pc[2]/D` (85.687 to 85.277 ps, judged). We traced both losses to the wire, and in both the cause is the same. Resizes and removals elsewhere rerouted nets that run in the same gcell and on the same layer as one or two of the path's nets. The new wires added coupling to those nets, so the stages that drive them slowed down. No data net of either path was rerouted, had a cell edited or had its own wire changed.

## Method

Each state was loaded in its own openroad session with scripts/noise/trace_path.tcl: the database, the tool's slow SPEF, the slow Liberty of blocks/core/anahuac.cfg and one mode's SDC. The script reports the worst path to the endpoint (`report_checks -path_delay max -format full_clock_expanded -fields {cap slew input_pin}`), lists its nets by section and writes the wire shapes (via `odb::dbWirePathItr`), the cells on those nets and the gcell grid. The sessions read one SPEF each and took 15 s and 0.8 GB, and their slacks match the tool's (334.944 and 334.155 ps) and the judge's (85.687 and 85.277 ps) to the printed digit. For round 1 of the second recovery, for example:

```
TRACE_DB=build/run/core-B/recover/round1/state.odb \
TRACE_SPEF=build/run/core-B/recover/round1/slow.spef \
TRACE_LIBERTY="<slow list of blocks/core/anahuac.cfg>" \
TRACE_SDC=blocks/core/sdc/debug.sdc \
TRACE_ENDPOINT='instruction_cache.held_data[3]$_DFFE_PN0P_/D' \
TRACE_NETS=<route nets and coupling partners> TRACE_OUT=<folder> \
openroad -no_init -no_splash -exit scripts/noise/trace_path.tcl
```

With no TRACE_ENDPOINT the script reads only the database and draws the nets of TRACE_NETS, which is how the route-line nets and the nets that the router moved were drawn in every state.

The SPEFs were then compared net by net with a short Python script that is not kept in the repository. A net's `*D_NET` total was split into ground capacitance and coupling per partner net (the `*CAP` entries with two nodes, where a node of the form instance:pin is resolved through `*CONN`). A net whose `*RES` section changed was taken as rewired and then checked against its wire shapes in both databases. The tool writes the same parasitics for all three corners (the slow, typical and fast files of each state are byte-identical), and sign-off's extraction of the first result differs from the tool's only in the header and in the cell names of the `*D` fields, so the judge's timing saw the same capacitances. The gcell grid is 570 nm square (1000 database units per micron). In the tables, the distance is the smallest gcell distance and, at that distance, the smallest layer distance between the aggressor's new wire and the victim's wire, together with the closest parallel run on one layer.

## Recovery 2, round 1, debug mode

The worst path is the 1.2 ns max-delay crossing from `bridge.response_fifo.storage[1][2]` (clk_bus) to `instruction_cache.held_data[3]` (dbg_clk), set with `-ignore_clock_latency`. It therefore has no clock path, and the slack depends on its 14 data nets alone. Cells, masters and pins along the path are the same in both states.

| path net (driver) | layers | total start / new (fF) | coupled to | coupling start / new (fF) | aggressor rerouted by | distance |
|---|---|---|---|---|---|---|
| `_21672_` (`_34211_/Y`, 15 loads) | M2-M4 | 9.639 / 9.730 | `_15481_` | 0.012 / 0.274 | remove place6341 (its output net6340 merged into `_15481_`) | 0 gcells, 0 layers: M3, 90 nm apart over 28.6 um (2.5 um at the start) |
| | | | `net7472` | 0.208 / 0.187 | resize place7473 (driver) | 0 gcells, 0 layers |
| `net6655` (`place6656/Y`, 37 loads) | M2-M4 | 6.513 / 6.557 | `_27454_` | 0.301 / 0.355 | resize place7333, place7334 (loads) | 0 gcells, 0 layers: M3, adjacent track (18 nm) over 3.5 um |
| | | | `net7472` | 0.066 / 0.106 | resize place7473 (driver) | 0 gcells, 0 layers: M3, 18 nm |
| | | | `net7646` | 0.039 / 0.015 | resize place7646 (driver) | 0 gcells, 0 layers |
| `_02447_` (`_34274_/Y`, the D pin) | M2, M3 | 0.191 / 0.205 | `net8600` | 0.010 / 0.026 | resize place7473 (load) | 0 gcells, 0 layers: M2, 18 nm over 0.23 um |
| `_14034_` (`_52886_/Y`) | M2, M3 | 0.112 / 0.119 | `net8104` | 0.000 / 0.011 | resize place8105 (driver) | 0 gcells, 0 layers: M3, 18 nm over 0.12 um |

The other ten data nets moved by 0.002 fF or less. `_21672_` lost 0.148 fF of ground capacitance where the new neighbour took its place, so its total grew by 0.091 fF, which the report shows as 20.082 to 20.173 fF with pin loads. Every aggressor whose coupling grew by more than 0.01 fF was in the round's route line. In the SPEF the new coupling is one lumped entry, `199 *15482:8 *21673:16 0.000274001` (round 1), which was `1.22649e-05` at the start.

The stages that changed by 0.01 ps or more (start, then round 1):

```
  20.082  169.725  103.018  550.956 ^ _34211_/Y (AND2x2_ASAP7_75t_R)
  20.173  170.508  103.140  551.143 ^ _34211_/Y (AND2x2_ASAP7_75t_R)
          186.485   29.367  580.322 ^ place6656/A (BUFx2_ASAP7_75t_R)
          187.402   29.547  580.690 ^ place6656/A (BUFx2_ASAP7_75t_R)
  34.174  265.659  175.271  755.594 ^ place6656/Y (BUFx2_ASAP7_75t_R)
  34.219  266.010  175.537  756.227 ^ place6656/Y (BUFx2_ASAP7_75t_R)
   0.740   20.327   44.014  861.542 v _34274_/Y (AO21x1_ASAP7_75t_R)
   0.754   20.457   44.119  862.319 v _34274_/Y (AO21x1_ASAP7_75t_R)
```

| stage | delay change (ps) | cause |
|---|---|---|
| `_34211_/Y`, wire to `place6656/A`, `place6656/Y` | +0.122, +0.180, +0.266 | `_21672_` coupling to `_15481_`, and the slower input slew that it gives `place6656` |
| `_34273_/Y` | +0.035 | slew from `place6656` and `net6655` coupling |
| `_34274_/Y`, library setup | +0.105, +0.011 | `_02447_` coupling to `net8600` |
| `_52885_/Y`, `_52886_/Y`, `_52887_/Y` | +0.014, +0.043, +0.014 | `_14033_` and `_14034_` coupling |
| total | arrival +0.778, required -0.011, slack -0.789 | |

The stages around `_21672_` carry about two thirds of the loss, and the removal of place6341 is their main cause. The resizes of place7333, place7334, place7473 and place8105 account for the rest.

## Recovery 1, result, func mode

The result's func WNS is set by `pipeline.ex_pc[2]/D` in the judge's endpoint table (85.2772 ps), and the same path is the worst at the start. It starts at the clk pin of `data_cache.g_macros.g_way[2].tag_ram` and runs through 23 data nets. The launch and capture clocks share the tree from `clk_core` through `clknet_3_4_0_bridge.core_clock`. The loss came in round 1 (85.269 ps after it), and round 2 and the closing swaps gave back 0.008 ps.

| path net (driver) | layers | total start / new (fF) | coupled to | coupling start / new (fF) | aggressor rerouted by | distance |
|---|---|---|---|---|---|---|
| `net6393` (`place6394/Y`) | M2-M6 | 15.856 / 16.112 | `net8323` | 0.412 / 0.992 | resize wire8318 (load), round 1 | 0 gcells, 0 layers: M3, adjacent track (18 nm) over 6.3 um; at the start it ran 90 nm away on M3 and 72 nm on M5 |
| | | | `net6997` | 0.031 / 0.109 | resize place6998 (driver) | 0 gcells, 0 layers: M3, 18 nm over 1.2 um |
| | | | `net7847`, `net6283` | 0.000 / 0.040 each | resize `_49678_`; remove place6283 | 0 gcells, 0 layers |
| | | | `net7467` | 0.193 / 0.035 | resize `_39326_` (load) | 0 gcells, 0 layers |
| | | | `net8019` | 0.641 / 0.550 | resize `_50177_` (load) | 0 gcells, 0 layers |
| | | | `net8601` | 0.126 / 0.042 | resize load_slew8596, place7474 | 0 gcells, 0 layers |
| `_25851_` (`_40385_/Y`) | M2-M6 | 6.824 / 6.844 | `net6612` | 0.001 / 0.031 | resize place6612 (driver) | 0 gcells, 0 layers: M2, 18 nm |
| `net6390` (`place6391/Y`) | M2-M4 | 10.263 / 10.228 | `_27080_` | 0.097 / 0.000 | resize place7400 | 0 gcells, 0 layers |
| `bridge.core_clock` (`_39281_/Y`, the clock mux) | M2-M4 | 0.288 / 0.349 | (own wire 2.11 to 2.59 um) | 0.063 / 0.073 | no edit and not in a route line; the nearest rerouted net, `net7467`, shares its gcell and layer | common clock path |
| `clknet_2_2_0_bridge.core_clock` | M3-M6 | 4.889 / 4.877 | `_01078_` | 0.066 / 0.126 | no edit and not in a route line | common clock path, 0 gcells, 0 layers |

`net6393` gained 0.58 fF of coupling to `net8323` and 0.16 fF to three other new neighbours, lost 0.44 fF to others, and lost 0.04 fF of ground capacitance, so its total grew by 0.256 fF. Coupling to nets that did not move also shifted by up to 0.04 fF, because the moved wires changed what lies between them.

```
  23.621   71.006   34.395 1060.279 v place6394/Y (BUFx3_ASAP7_75t_SL)
  23.877   71.731   34.536 1061.226 v place6394/Y (BUFx3_ASAP7_75t_SL)
           77.718   11.891 1072.171 v place6391/A (BUFx6f_ASAP7_75t_SL)
           78.527   12.026 1073.252 v place6391/A (BUFx6f_ASAP7_75t_SL)
   1.450   28.766   46.741   84.347 ^ _39281_/Y (AO21x1_ASAP7_75t_R)
   1.511   29.660   47.175   84.793 ^ _39281_/Y (AO21x1_ASAP7_75t_R)
```

| stage | delay change (ps) | cause |
|---|---|---|
| `place6394/Y`, wire to `place6391/A`, `place6391/Y` | +0.141, +0.135, +0.125 | `net6393` coupling to `net8323` and its slew |
| `_40385_/Y` | +0.047 | `_25851_` coupling to `net6612` |
| `_32552_/Y`, `_40413_/Y` | -0.050, -0.030 | `_20320_` and `_25879_` lost capacitance (0.004 and 0.009 fF) |
| data path | +0.409 | |
| launch clock to the macro's clk, capture clock to `ex_pc[2]/CLK` | +0.756, +0.751 | `bridge.core_clock` load (`_39281_/Y` +0.434 and +0.427, `clkbuf_0` +0.282 and +0.290) |
| clock reconvergence pessimism, library setup | +0.006, -0.001 | |
| slack | -0.410 | |

The responsible net is `net8323`, a neighbour off the path that was rerouted because its load wire8318 was resized (BUFx12f_ASAP7_75t_R to BUFx10_ASAP7_75t_R). The clock root `bridge.core_clock` moved with no edit, and the path felt it in full on both clocks, but the two shifts cancel because that net is common to launch and capture.

## Nets that the detailed router moved

Detailed routing runs over the whole block, and it rewired nets that were in no route line. Their wire shapes changed in 44 nets in recovery 1 (start to result) and 21 in recovery 2's round 1. Only one of them (net7656) carried a marker at the start. The same ones recur in both runs (`bridge.core_clock`, `clknet_0_bridge.core_clock`, `clknet_0_clk_bus`, `clknet_2_0_0_bridge.core_clock`, `_04773_`, `_07652_`, `_17217_`, `data_cache.data_read[51]`, `net7291`, `net7616` among them), and `bridge.core_clock` grew from 2.11 to 2.59 and 2.60 um both times. In every case a rerouted net lies in the same gcell, or one gcell away, as the changed part of the wire. Of the route-line nets, 18 in recovery 1 and 9 in recovery 2 were routed again to exactly their old shapes.

## Would a geometric screen have helped

We took the screen as the victim nets' gcells widened by one, on their own layers and two above and below, around the worst path's data nets.

- Every responsible rerouted net was inside it, by its start wire as well as by its new wire. All of them were in the same gcell and on the same layer as the victim, at 18 to 90 nm across. The screen would therefore have held them back.
- For the worst path alone it holds back 30 of recovery 2's 222 route nets (30 of its 133 resizes and removals) and 78 of recovery 1's 436 (70 of 260). Adding recovery 1's clock nets raises that to 107. It cannot tell a net that will add coupling from one that will take it away: `net7467`, `net8019` and `net8601` were inside it and lowered `net6393` by 0.33 fF in all.
- No responsible data-path net was moved without an edit. Every aggressor that added coupling to a data net was in a route line, rerouted for a resize or removal on that aggressor net. Nets that the router moved on its own did touch recovery 1's path (`bridge.core_clock` and `_01078_` beside `clknet_2_2_0_bridge.core_clock`), but only on the common clock, where they cancel. On a path whose launch and capture do not share them, for example one that counts clock latency across clk_bus and the core clock, such moves would count, and no screen on the route line would catch them.

## Not established

- The share of each aggressor in picoseconds was read from the stage delays. No state with a single edit undone was timed.
- Why the router rewired nets outside the route lines was not traced beyond the nearest rerouted net. Its log does not name the nets that it ripped up.
- For three nets in recovery 1 (`clk_bus`, `clknet_2_1_0_bridge.core_clock`, `clknet_2_3_0_bridge.core_clock`) and two in recovery 2, the `*RES` section changed while the wire shapes did not. The cause was not looked for.
- Only the slow corner was timed, and each state in a session with one scene rather than the tool's session of five scenes. The slacks agree, but other figures of the tool's session were not compared.
- The first recovery's debug loss (334.944 to 334.330 ps, same endpoint as the second's) was not traced here.
- The screen was evaluated on wire segments and vias only. Pin shapes on M1 were not counted, and paths other than each mode's worst were not screened.
