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

All 28 bars pass, and the run took 23.5 minutes. Round 1 kept 3,379 edits (the guide check stopped its ECO once and left 8 edits alone) and the closing round 562 swaps; 3,802 swaps, 80 downsizes and 59 removals in all. Again no endpoint failed after the reroute, so no back-out pass ran. Acceptance allows the noise allowance (12 ps setup, 10 ps hold) under each floor, and with the victims screened the reroute moved no other endpoint that far.

## No reserve and a noise allowance of 1 ps

The same with `setup_noise_ps 1` and `hold_noise_ps 1` as well, narrower than the frozen allowance, so that acceptance allows almost nothing under a floor (build/run/core-F). It took 25.8 minutes. Round 1 kept 3,361 edits (11 left alone by the guide check) and the closing round 556 swaps. Judged with the frozen bands (bars_narrow_noise.tsv), 28 of 28 bars pass: leakage 86,986.7 to 55,771.6 nW (-35.9%), func WNS 85.6870 to 85.6871 ps, debug WNS 334.9442 to 334.9473 ps. No endpoint failed after the reroute, so again no back-out pass ran. With fewer near-critical endpoints at this allowance the screen kept fewer edits out, and still no endpoint outside the near-critical paths moved by 1 ps.

## What this shows

Three full-size runs with decreasing margin made no failure after a reroute, so the back-out loop has still not run at full size. The screen takes the moves that coupling would make on the tight paths, and the predictions of the edits' own costs are on the safe side (the hold cells' delivered slack came out 0.7 to 3.2 ps above prediction, runs/core/recovery4). No DRT-1231 stop occurred in any of them; it was not provoked.
