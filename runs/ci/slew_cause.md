# CI block: the debug WNS endpoint that no back-out could clear

The earlier chain (bands of 0) reverted both rounds on the debug slow endpoint bus_data[10]/D, the bus_ready input path. We took it for slew merging at the FIFO's read-mux gates. Timing the saved states again showed two other causes, and neither of them was in the back-out's reach.

## Cause

The closing round (swaps only, same SPEF) lost 0.062 ps. All of it comes from the input delay's launch time. The SDC sets the bus_ready budget with sign-off's `at_mean_arrival`, which takes `-reference_pin` from the clk_bus register nearest the mean clock arrival each time the SDC is read. The closing round swapped 16 clk_bus registers from LVT to RVT (bus_data[21..30], read_binary[1], the link and pointer synchronizer flops). Their clock pin loads move the clk_bus tree, and a fresh process then picks another reference register:

| state, fresh load | clk_bus reference pin | launch latency (ps) | data path (ps) | slack (ps) |
|---|---|---|---|---|
| start | bus_reset_sync.stage/CLK | 68.2188 | 1186.1516 | 496.4548 |
| closing | read_binary[1]/CLK | 68.2806 | 1186.1517 | 496.3929 |
| closing, the 16 clk_bus register swaps undone | bus_reset_sync.stage/CLK | 68.2188 | 1186.1516 | 496.4548 |

Confirm in the session keeps the reference pin that was chosen at load. With the same swaps applied in a session, the old pin reads 68.1294 ps and the endpoint 496.5441 ps, both incrementally and after `sta::delays_invalid`. Incremental timing is therefore not at fault. The session cannot see a budget that the SDC would derive again. The near-critical held-to value (496.455 ps) equals this endpoint's target. In general a target is never below the held-to value, because the guard and band are at least 0 and a committed state meets its held-to values.

The 14 storage flop swaps were in reach for another reason. `endpoint_nets` merged one path from each path group, and so it took in the `max_delay -ignore_clock_latency` crossing path from storage[3][10] (slack 1437 ps). That path's launch clock leaf, clknet_leaf_13_core_clock, carries the clock pins of all 14 flops. Each of them was costed at its own path's 32.9 ps, so the first one covered the 0.062 ps shortfall. Giving it up changed nothing (496.393 ps before and after the pass).

The reroute round of that run lost 0.692 ps. It was partly real slew merging. `remove place228` put the read pointer read_binary[0] (44 fF) directly on _2749_/A1, and the fall slew at A1 went from 85.1 to 169.0 ps. The worst slew at _2749_/Y, which the bus_ready path takes through pin C, went from 23.29 to 24.94 ps, and _2749_ and _2750_ became 0.52 ps slower. The reroute also added 0.07 fF on place207/Y, and the capture clock lost 0.16 ps. A reference pin flip gave back 0.26 ps. A net on a side input is not on the path, so place228 was out of reach. The present code leaves that removal alone with `victim_window`.

## Fix

- Verify takes the worst path of a failing endpoint over all path groups, no longer one path per group.
- Reach also covers the nets on the other inputs of every stage on the data path, because those nets set the slew that the stage passes on. It also covers every edit with a clock pin on a clock whose port budgets take a register's arrival, when the worst path starts or ends at a port of that clock (from `::clock_arrival::chosen`, the launch clock from the path tag).
- An edit in reach only through these routes (clock paths, side inputs, victim windows, port budgets) has no predicted cost on that path. The back-out costs only the edits on the data path. When those edits do not cover the shortfall, it gives up all the uncosted edits together in one pass.

On the earlier run's closing state, with snapshot tables written again by the present code, the old verify gave up storage[3][3] alone. The new verify puts the 16 clk_bus register swaps in reach and gives all of them up. Undoing them in a written database and loading it fresh gives 496.4548 ps, exactly the start's.

## Chain on the present tree

`make ci-e2e` gave the same bands of 0 (setup_noise_ps 2, hold_noise_ps 1 from spread). Round 1 (276 edits) and the closing round (3 swaps) both came out clean with no back-out pass:

    compare: 28 of 28 bars pass; see build/ci/e2e/bars/bars.tsv

| figure | start | result |
|---|---|---|
| debug setup WNS, slow (judge) | 496.4548 ps | 496.6145 ps |
| func setup WNS, slow (judge) | 69.4496 ps | 69.4583 ps |
| standard-cell leakage at typical | 10,949.3 nW | 8,670.9 nW (-20.8%) |

No failure reached the new reach or back-out code in this chain, so the chain does not exercise the fix. The new code was exercised only on the earlier run's closing state. That round 1 came out clean is owed to the victim window screen (place228 left alone), and in part to the reference flip helping bus_data[10] by 0.16 ps this time.

## Open

- Confirm still cannot see a reference register flip. A faithful check in the session would have to rerun sign-off's ranking once for each mode, over only the scenes that were constrained when that mode's SDC was read. That was not written.
- The back-out covers the shortfall alone, where the specification says the shortfall plus the reroute reserve.
- Confirm accepts 1 fs under a target and verify 0.5 fs.
- The stock flow script needs a relative `CI_BUILD`. An absolute one writes the flow's results under the working tree.
