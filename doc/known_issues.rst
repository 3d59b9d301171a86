Known issues
============

Every missed target, failing test, unbuilt part and known weakness is listed here with its reason. Figures name the run that made them, and the runs are recorded under runs/.

Not met or not run yet
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - state and reason
   * - Leakage bar on the core with reroutes
     - The core meets every judged bar by swaps alone (runs/core/recovery3: leakage -23.3%, all 28 bars, 18.8 minutes). The first recovery, which rerouted, reached -35.6% but missed the slow setup WNS band in both modes: func by 0.024 ps (85.687 to 85.277 ps against 0.386 ps) and debug by 0.607 ps (334.944 to 334.330 ps against 0.007 ps), before the tool checked bands or ran with measured guards (runs/core/recovery1).
   * - DRC deck on the results
     - Not run. The tool writes a database, a DEF and a netlist but no GDS, so sign-off's drc check (the kit's deck on the layout) has not run on any recovery's result. Sign-off's routing check, which checks the technology LEF's rules, passes on all three.
   * - Reroute rounds on the core
     - In the second recovery (runs/core/recovery2) both reroute rounds were reverted: the debug mode's worst path, a 1.2 ns crossing from clk_bus, lost 0.79 ps against a band of 0.007 ps, while no edit was on its nets and none of them was rerouted. Its loads grew by up to 0.09 fF, which points to coupling to rerouted neighbours. The tool has no reach for such a failure and reverts the round, and the next round proposed nearly the same edits. The core is therefore recovered by swaps alone (max_reroute_rounds 0), so resizes, buffer removals and hold-cell removals bring nothing on it. Keeping reroutes away from the wires beside tight paths, or counting rerouted neighbours in the reach, would let them back.
   * - Thin WNS bands
     - The bands come from two no-edit reroutes (runs/core/noise). A figure's band is its worst move over those two samples, so the debug WNS band is 0.007 ps and the func one 0.386 ps, while single endpoints moved by up to 11.7 ps in the same runs. A reroute that moves the worst endpoint the other way than both samples did fails the bar, edits or not; the tool then backs out the edits in reach, and with none in reach reverts the round.
   * - Full core below its planned size
     - core_top synthesizes to 30,011 cells and ends at 32,048 standard cells after the flow, against the 45,000 planned. The RTL was neither padded nor cut.
   * - Runtime of 180 minutes on the core
     - Met in every full-size run: 79.6 minutes for two clean rounds and the closing round (runs/core/recovery1), 66.5 minutes with two reverted rounds (recovery2) and 18.8 minutes by swaps alone (recovery3), on a machine shared with other runs. No back-out pass or DRT-1231 retry has run at full size, so those lines of the budget are still estimates.
   * - Memory of full-size stages
     - Extracting the full core takes about 19 GB and an ECO's marker count about 26 GB (drt::check_drc over the block). Two such stages side by side on the 47 GB machine were killed by the kernel (the first two attempts of the random noise run). The tool has no memory check; full-size runs are started so that their heavy stages do not overlap.
   * - Large batches in selection
     - Selection confirms edits in batches of up to about 1,000 in the timer and gives up edits in reach of each failing endpoint, pass by pass. On the full core with the measured guards a loose batch of 914 edits did not settle in 40 passes. Such a batch stopped the recovery until 53abced, was given up whole until 89ff4dc, and is now split in halves.
   * - Endpoint still failing after a batch is given up
     - In the first swap-only run on the core, once a batch was given up whole, pipeline.g_multiplier.multiplier.high_stage[41]/D still fell under its target in func at the slow corner, though the state before that batch had met every target. The cause was not found. Since d55fa90 the edits of earlier batches on such an endpoint's path or in its fanin are given up too before the stage fails.
   * - End-to-end test unstable
     - The reduced core's configuration carries no bands, since the test measures its noise only after the recovery (a no-edit reroute of the result's nets), so the tool holds the WNS only to the floors less the default noise allowance. On a fresh build this missed the func slow WNS band by 0.11 ps (runs/core_small). The test stays in tests/pending as unstable until the reduced core gets noise runs of its own before recovery.
   * - Time-box derivation
     - Rederived from the measured stage times (specification, Driver and time box). The back-out pass and retry lines rest on the ECO time of a round, since none has run at full size.
   * - Reduced core size
     - core_small synthesizes to 15,249 cells against the planned 5,000, so sign-off's size check fails on it and CI's end-to-end test takes over an hour, not 20 minutes. It is the same RTL with one I-cache way, no D-cache ways, 16 registers and the iterative multiplier; its pipeline and CSRs alone come to about 9,400 generic cells.
   * - CI time
     - The end-to-end test on the reduced core (flow of 38 minutes on 4 cores, recovery with one reroute round, noise run, three judgements) dominates CI at about an hour and a half, over the 20-minute aim.
   * - L2 slice and the core after a netlist drop
     - Second release. Not started.

Weaknesses
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - reason
   * - Leakage reads about half of Liberty's figure
     - OpenSTA treats the ASAP7 leakage conditions, which name the output pin, as independent of the input, so BUFx2_ASAP7_75t_SL reads 6.81 nW where its Liberty entry is 13.6 nW. The tool and the judge both use OpenSTA, so the ratio that the bar judges is unaffected, but absolute figures do not match the specification's Budgets.
   * - Leakage of logic that no port reaches
     - OpenSTA propagates activity from the input ports, so a register loop, or the logic behind a macro's outputs, keeps a duty of zero and reads as if every pin were low. An inverter there reads no leakage at all. When the tool measures a gain it reads such a cell with every pin at a duty of one half, as a cell driven from a port reads, but its own figures and the judge's keep OpenSTA's reading. On the full-size start 527 of the 30,558 standard cells sit in such logic (the inverters on the caches' read data among them), with 859 nW of the 77,930 nW total, and 68 of them (INVx1_ASAP7_75t_R) read zero. An edit there saves leakage that the judged figure does not show, or shows at another value.
   * - Electrical violations are judged by count
     - The judge compares counts for each corner, so a violation fixed on one pin and a new one on another would pass. The tool itself compares pin by pin.
   * - Unconfirmed router markers
     - New markers are confirmed one by one with a box check (about 7 s each). Above 40 new markers all are kept unconfirmed, which can cause needless back-outs.
   * - Fill after a swap-only round
     - Fill beside a swapped cell keeps its old Vt flavour. check_placement passes and the kit has no implant rule in its deck, so this is not checked.
   * - DRT-1231 retry
     - Never seen in a real run. The path was exercised only by injecting the error through a test hook.
   * - Chained removals
     - A chain of removals proposed against a stale input net fails its change-list condition and stops the run (exit 2), from the last committed checkpoint.
   * - Listed test misses
     - tests/pending lists only the end-to-end test, as unstable. Every planted fault that is not marked equivalent is caught. make test passes only while every failure is listed there.
   * - Weak planted faults
     - F1 in tests/faults/faults.tsv is equivalent. It makes the 2% drive resistance step of a resize target non-strict, and no two masters of one class in the kit's Liberty sit exactly 2% apart, so F6 was drawn in its place. F3 is caught only through the swap costs that it inflates. Its other half, an output net above 16 loads, is reached by no case, because no candidate on the cases drives that many. Both settings faults are caught only by the freeze checksums, since sign-off does not read those files.
   * - sta crash on fanout counts
     - sta::max_fanout_violation_count crashes in this build, so the judge counts fanout violations from the report text.
