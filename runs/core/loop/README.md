# Loop runs of the core: the release configuration with less margin

The release recovery needed no back-out pass (runs/core/recovery4), so the back-out loop had not yet run at full size. We ran the release configuration again with less margin, one reroute round and the closing round, from the tool at ff1f142, and judged each result against the start with the frozen bands.

## No reroute reserve

blocks/core/anahuac.cfg with `reroute_reserve_ps 0` and `max_reroute_rounds 1`, so that selection spends every endpoint's room down to its floor (bars_no_reserve.tsv):

| bar | start | result | band | verdict |
|---|---|---|---|---|
| standard-cell leakage at typical, Liberty (nW) | 86,986.7 | 55,468.3 (-36.2%) | | pass |
| func setup WNS, slow (ps) | 85.6870 | 85.6876 | 0.3858 | pass |
| debug setup WNS, slow (ps) | 334.9442 | 334.9404 | 0.0073 | pass |
| every other bar | | | | pass |

All 28 bars pass, and the run took 23.5 minutes. Round 1 kept 3,379 edits (the guide check stopped its ECO once and left 8 edits alone) and the closing round 562 swaps; 3,802 swaps, 80 downsizes and 59 removals in all. Again no endpoint failed after the reroute, so no back-out pass ran. The floors sit the guard (21 ps setup, 13 ps hold) above the start WNS or under the start slack, and acceptance allows the noise allowance of 12 and 10 ps under them, while the reroute moved no endpoint that far.

LOOP_F_SECTION
