# Drop DRC fix 1: layer limits on rerouted nets (not kept)

The drop's first recovery failed the DRC comparison on three stock rules, above all V5.M6.AUX.2 with 4,089 markers against a band of 4,025 to 4,053 (runs/core_drop/recovery1). We looked for the cause before changing anything.

## Cause

V5.M6.AUX.2 asks that a V5 cut be exactly as wide as the M6 wire across it. In every run we compared, its count moved one for one with the number of signal VIA56s in the DEF: +50 VIA56 and +50 markers on the drop's recovery 1, +21 and +21 on the core's recovery 6, +36 and +36 on the L2's recovery 3, and +38 and +38 in the replay below. So each VIA56 that the router adds is a marker. scripts/gds/via_census.py counts the vias of each cut layer on the nets of the route lines, against the start wire of the same nets (for a merged net, both halves), and on all other nets. The three recoveries that failed the comparison all added far more upper vias to their rerouted nets than a no-edit reroute of the same nets did (via_census.tsv and via_census_noedit.tsv beside each record):

| block, run | rerouted nets | VIA56, recovery | VIA56, no-edit reroute | VIA67, recovery | VIA67, no-edit |
|---|---|---|---|---|---|
| drop, recovery 1 | 310 | +38 | +6 | +14 | -4 |
| core, recovery 6 | 226 | +9 | +2 | +4 | 0 |
| L2, recovery 3 | 429 | +32 | -1 | +16 | +2 |

The nets outside the route lines gained the same few VIA56s in both kinds of run (+12 and +8 on the drop), from the router's repair of its neighbours. On the drop, 41 of the 310 nets ended with wire on a layer above the highest that their start wire used (30 in the no-edit reroute), and those nets carried +24 of the +38. A removal merges two nets into one longer net, and a resized or moved cell needs new pin access in a routed neighbourhood, so the router lifts such nets to free tracks on M6 and M7.

## The change tried

The tool of fc1a1c4 (branch layer-limits, not merged) gave each net of a route line a layer limit: the highest routing layer that the start wire of any of its pins reached, never below M3. After incremental global routing, each guide above the limit was moved with its box to the highest layer within the limit that runs in the same direction, and a `limit` line in the change list carried the limits into replay. A unit test written from its specification (layer_limits, on that branch) passed, and failed on four planted faults.

## Measurement

The drop's recovery 1 change list was given the `limit` line that this rule computes for its route line (620 net and layer pairs over 310 nets: 105 at M3, 121 at M4, 44 at M5, 34 at M6, 6 at M7) and replayed with the changed tool (10.1 min), so the edits are exactly those of recovery 1. The replay's result was streamed and swept like the others (`make drc`) and compared with the frozen bands (`make drc-compare`, drc_compare.tsv).

    global routing: 39 of 310 listed nets have new guides, no other net changed (0.1 s)
    layer limits: 19 guides of 4 nets moved down to their limits

Only 39 nets got new guides, and the other nets kept the start's guides, which already lay within their limits. So the rule moved the guides of 4 nets, and most climbs happen in detailed routing, where the router leaves its guides to repair markers.

| count | start | band | recovery 1 | replay with limits |
|---|---|---|---|---|
| VIA56 on the rerouted nets | 96 | | 134 | 122 |
| VIA67 on the rerouted nets | 13 | | 27 | 15 |
| V5.M6.AUX.2 | 4,039 | 4,025 to 4,053 | 4,089 | 4,077 |
| M4.S.3 | 26 | 24 to 28 | inside | 29 |
| M4.S.4 | 16 | 14 to 18 | inside | 19 |
| M4.S.5 | 1,268 | 1,224 to 1,312 | inside | 1,210 |
| M5.S.5 | 110 | 108 to 112 | inside | 104 |
| M1.S.2, V1.S.4 | 520, 4,941 | 518 to 522, 4,938 to 4,944 | 517, 4,937 | 517, 4,937 |

The limits took 12 VIA56s and 12 VIA67s off the rerouted nets, but V5.M6.AUX.2 stayed 24 markers above its band. Of the remaining +26 VIA56, 16 sit on the 39 nets whose start wire already reached M6, so they are within the limit, and 10 on the 41 nets that the router still lifted above it. The wire that stayed low moved four M4 and M5 rules out of their bands, so the comparison found 7 failing rules where recovery 1 had 3.

## Outcome

The change was not kept, and main stays as it was. A limit on guides cannot hold a net that the detailed router lifts during repair, and the router takes no layer limit for each net. The growth of V5 vias on nets that already used M6 has no cause found yet. Since the detailed routing of a whole line would have to run once for each limit, at about 7 minutes each on the drop, no version with per-limit routing runs was tried. This is the drop's first attempt of three. The replay was not timed, so it says nothing about the other bars.
