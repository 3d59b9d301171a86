Design review
=============

Each row is a case on which the plan gave a wrong or illegal result, with its fix and the test or run that covers it. DR-13 to DR-16 come from a second reading of the plan after the first fixes, DR-17 to DR-21 from a reading of the near-critical endpoint rules that followed the first full-size recoveries, and DR-22 to DR-28 from a reading of the plan for the second release (the L2 slice, the core after a netlist drop, back-out at full size, DRC of rerouted results and the release runs) before any of it was built. Unit tests are ``tests/unit/NAME.test.sh``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The setup floor was min(start slack, guard). With a start WNS of +50 ps on a 1 ns clock and a 15 ps guard, six SLVT to LVT swaps of a BUFx2 (about 6 ps each at the slow corner) fit on the worst path, and sign-off's WNS falls from +50 to +15 ps.
     - serious
     - The setup floor is min(endpoint start slack, max(scene start WNS, 0) + setup guard).
     - ``floor_setup_positive_wns``
   * - DR-2
     - Incremental global routing was started in a later process than the edits. No callback had fired, so no net was dirty, and a net merged by a buffer removal reached detailed routing with guides that stop at the deleted buffer.
     - serious
     - One process per round, with incremental global routing started before the edits and a check that the nets given new guides are exactly the changed ones.
     - ``eco_incremental_guides``
   * - DR-3
     - Three INVx4 loads (2.82 fF each) of a BUFx2 are downsized to INVx2 (1.44 fF). The driver loses 4.1 fF and speeds up by about 5 ps at the fast corner, and a fourth branch loses 5 ps of hold. Its path holds no edit, so the failure was blamed on the reroute and nothing was backed out.
     - serious
     - An edit is on every path through a net whose cell, load or driver it changes, for slack sharing and for back-out.
     - ``side_load_backout``
   * - DR-4
     - The noise band came from a no-edit reroute of the result's nets, which exists only after the recovery, yet the loop used it. A start with no hold violation gets a band of 0, so an unedited endpoint that the reroute moves from +2 to −1 ps either fails the judge or reverts the round.
     - serious
     - At least two no-edit reroutes of the start are judged before tuning, one on a dry proposal's nets and one on a random sample of as many nets. They set the guards, the noise allowance and the bars' bands. A no-edit reroute of the result's own nets is judged afterwards as a check.
     - ``runs/core/noise``
   * - DR-5
     - A removal merges a net whose slow-corner slew passes its 320 ps limit, or the router leaves a marker on an untouched net. Back-out looked only at endpoint paths, so nothing was given up, and the round reverted with its clean swaps lost for good.
     - serious
     - Back-out by cause (the edits on the violating net, the edits whose nets cross the marker's box). A reverted round's swaps go to the closing swap round, and its other candidates return to the pool.
     - ``backout_electrical``
   * - DR-6
     - An ECO detailed route stops after ten minutes with DRT-1231 on untouched nets. The run stopped on any error and wrote its outputs only at the end, so round 1's verified result was lost, and a rerun hits the same error.
     - serious
     - DRT-1231 is an expected path. The named nets are rerouted too and recorded for replay and the noise runs. Any other stage failure ends the run from the last committed checkpoint, with the outputs written and the failure reported.
     - ``stage_failure_keeps_round``
   * - DR-7
     - A SPEF from another route of the same netlist annotates every driver and passes every check. An endpoint at −3 ps fast hold on it but +4 ps on the real wire gets a floor of −3 ps, a hold-cell removal down to −3 ps is accepted, and the judge counts a new violation.
     - serious
     - Snapshot extracts the start itself and compares the supplied SPEF net by net within ``spef_match_pct``. A mismatch stops the run, and the floors come from the tool's own extraction.
     - ``spef_other_route``
   * - DR-8
     - The runtime budget priced only 2 × (35 + 30) = 130 minutes of rounds. The loads of each process, check and snapshot, the proposes, the closing round and a DRT-1231 retry bring it to 200 to 220 minutes against the 180-minute aim.
     - serious
     - Apply, route and extract in one process. The driver's clock starts a round only if its budget fits, and a back-out pass only if it and the closing round fit. Measured at full size, a round takes 32 minutes and two clean rounds with the closing round 79.5; the latest end under the clock is about 176 minutes.
     - ``runs/core/recovery1``, ``runs/core/recovery2``
   * - DR-9
     - Each planted fault in the flow settings needs the flow and the judge again (13 minutes), and each in the tool needs the tool and the judge (6). Three faults and the base chain take about 41 minutes against CI's 20.
     - serious
     - Tool faults are caught by unit tests on ``tests/cases``, and constraint and settings faults by static checks (sign-off's early constraint check, the frozen settings' checksums), run beside the stock flow. The landing takes about 18 minutes.
     - CI fault table in ``tests/faults/``, each fault caught and the CI time recorded
   * - DR-10
     - The fakeram7 128x64, 64x256, 64x25 and 64x28 models are empty stubs. The others store ``wd_in | mem`` on a write and drive X while ``ce_in`` is low, so a tag word 0x0A5 refilled with 0x15A holds 0x1FF and the new line never hits.
     - serious (test block)
     - Only sizes with LEF and Liberty are used (256x32 for data, 64x21 for tags), with a RAM model of the block's own.
     - core smoke bench, tag refill
   * - DR-11
     - Replay checked every line's condition against the start. A back-out's restore line, or a second edit of one cell, cannot match the start, so replay of any list with a back-out failed.
     - minor
     - Replay parses the list and checks the start's checksum first, then checks each line against the state that the earlier lines left.
     - ``replay_bad_condition``, ``replay_equal``
   * - DR-12
     - The leakage premise moved too little. With flops, clock buffers and hold buffers in LVT, about 16% of the cells are SLVT but may hold 60% of the leakage, so over a third of the SLVT leakage must move, and LVT to RVT swaps return about sixteen times less per picosecond.
     - minor
     - The specification derives the share of SLVT leakage that must move from the start's measured split by Vt.
     - ``runs/core/start``
   * - DR-13
     - Selection could spend an endpoint down to its floor, and acceptance allowed nothing under it. A reroute moves unedited nets, so an endpoint predicted at its +10 ps floor reads +9.6 ps. Among the hundreds of nets that a removal round reroutes some endpoint always lands under, and every round that removes cells reverted.
     - serious
     - Selection keeps ``reroute_reserve_ps`` (5 ps) above the floor. After a reroute a state is accepted down to the floor less the frozen noise spread (4 ps setup, 3 ps hold), with WNS, TNS and violation counts held to the bars' frozen bands.
     - ``acceptance_noise_allowance``
   * - DR-14
     - A scene starts with one endpoint at −20 ps. With a 10 ps guard the setup floor of every passing endpoint was −10 ps, so a thousand endpoints at +30 ps could fall to −10 ps, taking TNS from −20 ps to about −10 ns.
     - serious
     - The setup floor uses max(scene start WNS, 0), so a negative WNS never lowers a passing endpoint's floor below the guard.
     - ``floor_setup_negative_wns``
   * - DR-15
     - A reset of the bus domain alone in mid-traffic restarted the bus side of the request FIFO while the core side kept its pointer, so the bus replayed old entries and the core's refill request was lost. The core then waited for that refill forever.
     - serious (test block)
     - Either reset of the core clears both sides of every FIFO through a synchronized handshake, and no port accepts a transfer until the handshake ends. The FIFO pointers have no reset of their own and return to zero only while the links of both sides are down, so that a reset of one side never moves a pointer that the other side still reads.
     - core bench, ``test=core_reset_idle``, ``test=bus_reset_load``, ``test=bus_reset_refill``, ``test=bus_reset_fetch`` and ``test=bus_reset_write``, each swept over every FIFO position
   * - DR-16
     - A buffer on a clock crossing is named in a ``set_max_delay -through``. Removing it leaves a name that matches nothing, the timer drops the bound with a warning, and the crossing passes in the tool untimed.
     - serious
     - An instance that any mode's SDC names, or whose pins or nets it names, is never removed (``sdc_reference``). After each load the tool checks that every SDC object of the start still matches.
     - ``sdc_reference_protected``
   * - DR-17
     - The tool held func WNS to the start's 85.687 ps less the frozen band of 0.386 ps, while the judge could take its band from a no-edit reroute of the result's own nets. The screen keeps those nets away from the WNS paths, so that band came out near zero, and a result at 85.45 ps that the tool accepted failed the bar. A result that rerouted beside the WNS path would have been given a wide band instead.
     - serious
     - One band per figure, fixed before tuning from the no-edit runs of the start and kept in a band table with its checksum. The tool reads it through ``bands_table``, and the judge refuses any other table. The no-edit reroute of a result's nets is judged as a check only.
     - the judge's band check (``judge_frozen_bands``); the full-size recovery's bar table
   * - DR-18
     - OpenRCX grounds couplings below its threshold. A new M4 wire over a victim's M2 segment in an empty M3 adds about 0.02 fF and leaves no coupling record, which at a few kilohms of slow-corner drive moves the victim by 0.04 to 0.1 ps, several times the debug band. A reach built on coupling records found nothing and reverted the round. A lateral neighbour across a gcell boundary escaped a same-gcell screen the same way.
     - serious
     - The screen and the reach are geometric. A victim's window is its gcells widened by one, on its own levels and two above and below. A victim is disturbed when its capacitance moved, and every edit with new wire in its window is in reach.
     - ``victim_windows_geometry``, ``dr18_window_screen``; the traces in ``runs/core/trace``
   * - DR-19
     - A downsize shifts a site and blocks the only access point of a pin on a net that runs beside a victim. The DRT-1231 retry reroutes that net, which no screen covers, the victim moves by about 1 ps, and with no edit in reach the round is reverted after half an hour.
     - medium
     - Nets named by the router are screened like edits. A named net inside a window makes the ECO give up the edits in the blocked pin's gcell and run again, and a named net that is rerouted is charged to those edits for the reach.
     - ``dr19_named_net``
   * - DR-20
     - An endpoint starting at -1.5 ps fast hold was held to zero, which the unedited start already fails, so every round reverted. With a setup WNS of -4 ps, an endpoint at +1 ps was held to -4 ps less the band and could become a new violation.
     - serious (second release)
     - A near-critical setup endpoint is held to min(start slack, max(start WNS less the band, 0)), a hold endpoint to min(start slack, 0). A failure present in the start is not a failure of a round by itself.
     - ``dr20_start_fails``, ``nearcrit_held_to``
   * - DR-21
     - The start has two router markers. A removal clears the one on its output net and a downsize elsewhere makes a new M1 short. The count stays at two and the state was committed, though sign-off's routing check and the DRC deck see a new violation.
     - medium
     - Markers are matched to the start's by rule, layer, box and nets. Every unmatched marker gives up the edits whose nets cross its box, and a vanished start marker earns no credit.
     - ``dr21_marker_identity``
   * - DR-22
     - V5.M6.AUX.2 has 3,821 markers on the core start, 3,817 after the one streamed no-edit reroute and 3,835 on the released result. A band from that one reroute is 0, so the released result fails though a no-edit reroute moves the rule by as much. A stock wire rule with no marker on a small start would be judged by place and fail on its first router-noise marker.
     - serious
     - The stock rules are sign-off's own list of rules that stock blocks break, read at run time. They are judged by count within a band from at least three no-edit reroutes of the start, each streamed and swept like a result; every other rule is judged by place.
     - ``drc_stock_bands``, ``drc_band_edges``; runs/l2/noise (drc_bands.tsv), and runs/core/noise and runs/core_drop/noise at 6ba9b93, on the starts before the RTL mend; the release runs' DRC comparisons (runs/core/release, runs/core_drop/release, runs/l2/release), which all fail on stock rules by count
   * - DR-23
     - With bands from two samples, a third no-edit reroute exceeds a band with probability near 0.3 for symmetric noise, so five WNS figures over three starts all pass only about 18% of the time. The core's no-edit check used 0.0067 of its 0.0073 ps debug band.
     - serious
     - Each new start's bands come from at least three no-edit reroutes, the third of a recovery's size in as many passes (``-nets`` given once for each pass). The result's no-edit check is one more sample, and a move outside the band is reported as a thin band without passing or failing the result.
     - ``noise_passes``; runs/l2/noise and runs/core/noise (three runs each, the third in two passes), and runs/core_drop/noise at 6ba9b93; the release runs' no-edit checks, of which the drop's is past its func WNS band as a thin band
   * - DR-24
     - Three blocks' recoveries, replays and no-edit runs gated one at a time take about three hours after the flows, and about six with back-out passes. A gate inside the driver would count its waits on the 180-minute clock, skip rounds, and make the result depend on the machine's load.
     - serious
     - One release target per block, each from a clean checkout and inside six hours by itself. The driver runs heavy stages through ``stage_gate`` and takes every wait off its clock.
     - ``stage_gate_wait``; runs/core/recovery5 and runs/core/backout (8.0 and 16.8 minutes at the gate, kept off the clock); the three release runs of 005f336 side by side (runs/core/release, runs/core_drop/release, runs/l2/release: 197.7, 243.2 and 157.2 minutes, with up to 43 minutes at the gate off each recovery's clock), priced in the specification's Budgets, Release runs
   * - DR-25
     - Removing place6341 in the second core recovery ran a new M3 wire 90 nm from a victim for 28.6 um. Backing the removal out and routing both nets afresh draws new noise in the same gcells, so the endpoint can fail again by 0.1 ps with no edit near it.
     - medium
     - A back-out pass puts the committed checkpoint's wire back on every net whose connections it restores (``rewire``), and the router routes only what then conflicts (``reroute``).
     - ``backout_rewire``, ``backout_rewire_replay``; runs/core/backout (119 of 158 nets got the checkpoint's wire back)
   * - DR-26
     - An L2 RAM-pin hold endpoint starts at 11 ps, above the core's 10 ps hold allowance, so it is not near-critical. Reroute noise can take it 10 ps down in the tool, and the judge reads fast hold up to 2.7 ps below the tool, so the judge sees a new violation against a band of 0.
     - medium
     - Each new start's allowances, guards and bands come from its own no-edit reroutes. A hold endpoint is near-critical below the hold guard and is held to the smaller of its start slack and the measured tool-to-judge difference (``hold_judge_difference_ps``), which replaces DR-20's zero.
     - ``hold_nearcrit_guard``, ``nearcrit_held_to``; runs/l2/recovery1 (hold violations and TNS 0 with 2 near-critical hold endpoints)
   * - DR-27
     - Buffers at a macro pin were never removed: on the core 85 of 249 hold cells were refused as ``macro_pin`` and 54 for the memory guard, and on the L2 nearly every hold cell sits at a RAM pin. The fakeram Liberty has one condition and a flat 50 ps setup and hold, so the single view's error at the fast corner cannot be measured, and the guard was a round number.
     - medium
     - A removal at a macro pin is allowed when the pin's slew and capacitance stay within Liberty's limits and its slack with the memory guard stays above the floor. The guard is derived from the flops' change of clock-to-Q and constraints from typical to each corner, with the SDC's derates of the single view counted, and is given by corner, check and side (16.7 ps at slow setup for a path that a memory launches, 4.3 ps at fast hold, 1.9 to 6.0 ps for a path that a memory captures). One timing rule names hold cells in the report and the hold table, which also counts a start's hold cells by what limits each.
     - ``macro_pin_hold_removal``, ``hold_cell_rule``, ``memory_guard_sides``, ``memory_guard_config_errors``; runs/l2/start/hold_cells.tsv, and runs/l2/recovery3/hold_cells.tsv, where one buffer at four RAM pins is removed
   * - DR-28
     - Request A misses and the fill read of line X goes out; reset asserts; after reset, request B misses on Y and takes the memory's late response for X as Y's data. A rule that checks the echoed address still took a stale fill of the same line, and after two resets old data from before a writeback.
     - medium
     - The memory port has ``mem_idle``. After a reset the slice offers no fill read until it has seen the memory idle, and drops every beat meanwhile; it keeps no state across reset. Model-checked (``make model``) before the port's RTL was written.
     - ``make model`` (runs/l2/model.md, with a failing run on a copy without the mem_idle guard); the L2 bench's resets between a fill read and its response and between writeback beats (``make bench-l2``)
