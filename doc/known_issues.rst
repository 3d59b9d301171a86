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
   * - Core family on the mended RTL
     - The core's RTL was mended for four faults (e55ed92, 32cc046), so every start of the core family was built again. On the release-1 core's new start (1280 ps) the release chain at ccea8e6 passes 28 of 28 bars at -39.4%, replay, frozen and equivalence, but fails two checks: the no-edit reroute of the result's 350 nets left debug setup WNS 0.2 fs under its limit, and the DRC comparison fails on V1.S.4 by one marker, 4,556 against a band up to 4,555, at three new places, each a V1 cut of a rerouted net put diagonally beside another net's cut at a spacing that the technology LEF allows and the deck's V1.S.4 does not (runs/core/recovery9). On the drop's new start (1320 ps) the release chain at 669b0cf passes 28 of 28 bars at -38.5%, replay, frozen, equivalence and the no-edit check, and fails the DRC comparison on GATE.S.1, M4.S.3 and V5.M6.AUX.2 (runs/core_drop/recovery5, with the same change list as the recovery at 399e3d7 in runs/core_drop/recovery4). Its new M4.S.3 markers are rerouted nets' VIA34 pads tip to tip on the adjacent track with the M4 pads of VDD via stacks, a rule that the technology LEF does not give the router, and its V5 count rose with 28 more signal V5 cuts, 26 of them on nets that the router's repair took up. The reduced core's end-to-end test passed 28 of 28 bars on its new start (runs/core_small). The other recovery and release figures of the core and the drop in these notes come from the starts before the mend.
   * - Thin debug band of the release-1 core
     - The core's debug setup WNS band is 0.0037 ps, from the dry proposal's noise run of 283 nets (runs/core/noise). The no-edit reroute of the release result's 350 nets moved that figure by 3.9 fs and failed the band by 0.2 fs (runs/core/recovery9). A band drawn from three runs of a few hundred nets does not cover the spread of a larger set, as on the start before the mend, where a later random reroute went 1.3 fs past its debug band of 0.0073 ps.
   * - Gate-layer spacing beside the tool's edits
     - The tool holds only the router's own markers and the V5 cuts of rerouted nets. GATE.S.1 lies in the cells' own gate layer and comes in stacks of 11 markers across a half-site filler between two cells. In the drop's recovery 4, _50477_ was resized from INVx2 to INVx1 and its neighbour place7127 swapped from LVT to RVT, and the filler between them, FILLER_74_386, gained such a stack, which the start's band of 0 does not allow (runs/core_drop/recovery4). The start has two such stacks from the stock flow. The tool does not check which cell pairs form this pattern across a half-site gap.
   * - DRC of the core's recoveries
     - Met at recovery 7. The count of V5.M6.AUX.2, which marks V5 cuts on M6 wires, rose with the VIA56s that the edits' rerouted nets gained, and recovery 6 failed the comparison on that rule alone (3,842 markers against a band up to 3,829, runs/core/recovery6). A first fix, layer limits on the rerouted nets' guides, was not kept (runs/core_drop/fix1). The second, the held cut layers, gives up the resizes and removals whose rerouted nets end with more V5 cuts than their start wire. With it, recovery 7 passes the comparison, V5.M6.AUX.2 at 3,828 markers, one under the band's top (runs/core/recovery7). The margin is thin, and the rise of 7 lies on nets that the router's repair took up, which the rule does not hold.
   * - Back-out loop at full size
     - Run once, and its round failed. With the victim screen off (runs/core/backout), both reroute rounds failed on instruction_cache.held_data[3]/D in debug at the slow corner, whose band is 0.0073 ps. Each back-out pass put the checkpoint's wire back on most nets that it restored (119 of 158 over three passes) and took the endpoint to within 6 fs of its limit, and both rounds were reverted with nothing left in reach, for -18.1% (27 of 28 bars). The remaining loss lies in the wire of nets that no edit of the round owns. With the screen on, the drop's first recovery needed one pass: its first round left pipeline.minstret[63]/D at 85.532 ps against a held-to value of 85.533 ps (func WNS band 0.0038 ps), one pass changed nothing there, and the round was reverted with nothing in reach (runs/core_drop/recovery1). The reduced core and the CI block lost their reroute rounds the same way, by 13 fs to 0.13 ps. A DRT-1231 retry has not been seen at full size, so its budget line is still an estimate.
   * - Full core below its planned size
     - core_top synthesizes to 29,975 cells and ends at 31,856 standard cells after the flow (runs/core/start), against the 45,000 planned. The RTL was neither padded nor cut.
   * - Hold-cell removal on the core
     - The release recovery removed 5 of the 88 hold buffers that the stock flow left (runs/core/recovery4). With the 18 ps guard on every check, recovery 5 removed none of the 244 hold cells by the rule (runs/core/recovery5). With the guard by corner, check and side, recovery 6 removed 5, all at tag RAM data pins, and kept 88 for slack, 64 for electrical limits, 62 for victim windows and 21 for the memory guard (runs/core/recovery6).
   * - CI block's end-to-end chain
     - The chain fails its leakage bar. At f4701a7, with the 18 ps guard on every check, the 125 hold cells in front of the block's RAM were kept and only swaps remained, for -17.1% (runs/ci). With the derived guard by corner, check and side (6d31014) the recovery proposes a reroute round, whose state leaves pipeline.result_data[18]/D 6 fs under its held-to value of 69.450 ps at func slow (WNS band 0). One back-out pass leaves it 13 fs under with no edit in reach, so the round is reverted and the swaps alone give -17.2%. The chain at 9f828e4 ends the same way, 13 fs under after one pass and 9,067.5 nW against a limit of 8,759.4 nW, with every other bar passing. The CI block is not changed, since that would tune the test block to the tool. The row stays in tests/pending, which accepts exactly this outcome. On a machine shared with full-size flows the chain's own flow takes 800 to 1,000 s, and the chain then passes its limit of 1,500 s before its bars are judged, which fails make test.
   * - Reduced core size and its end-to-end test
     - core_small synthesizes to 15,283 cells against the planned 5,000, so its end-to-end test runs outside CI as ``make e2e-core-small``. On the mended RTL at 2b16f95 it passed 28 of 28 bars with -43.5%, but its reroute round was reverted when core.pipeline.fetch_address[13]/D fell 0.06 ps under its held-to value after one back-out pass with no edit in reach, so the result holds swaps alone, as it did before the mend (runs/core_small).
   * - L2 slice below its planned size and utilization
     - l2_top synthesizes to 10,632 cells and ends at 13,669 standard cells after the flow (runs/l2/start, inputs of 69e861c), against about 25,000, and its cells and macros take 48.2% of the core against about 65%. The cell count follows the way count, because a way brings its own macros and its own line state, so 8 ways give half the count and 16 ways would give it with 32 macros. The core is sized by the 16 macros with a channel at each pin edge, which a 65% core of about 88 um a side cannot hold (doc/l2.rst, Sizes). The RTL was neither padded nor cut.
   * - L2 DRC
     - Not met. Recovery 3 fails the comparison on four stock rules, M1.S.6 (267 markers against a band up to 265), M4.S.4 (4 against 3), M4.S.5 (418 against 410) and V5.M6.AUX.2 (3,198 against 3,164), while a no-edit reroute of the same 429 nets stays inside every band (runs/l2/recovery3). The held cut layers of the drop's second fix took V5.M6.AUX.2 to 3,178 and then 3,174 markers and left the other three rules where they were (runs/l2/recovery4 and recovery5). On recovery 4 the signal V5 cuts fell by 18 while the markers rose by 16, so on the L2 the rule's count no longer follows the signal V5 cuts, and the markers that moved were not traced to their wires. The M1 and M4 spacing markers come from the edits' new wire and pin access, which the tool does not see, since it holds only the router's own markers to the start's.
   * - L2 leakage bar
     - Not met since the drop's DRC fix. The third recovery met every bar but DRC with -20.01%, 10.1 nW inside the limit (runs/l2/recovery3). With the held cut layers, 35 held-cut failures over two rounds gave up removals and resizes, and the fourth recovery ended at -19.58%, 295.1 nW short (runs/l2/recovery4). Its report showed 18 swaps worth 282.0 nW that had never been tried, because their instances' removals had been chosen over them and then given up. With those moves back in the pool, the fifth recovery tried them, but the largest two were left alone for slack, and it ended at -19.69%, 217.3 nW short (runs/l2/recovery5). The three attempts that the L2 allowed were spent before the DRC fix, so the bar stays missed at the fifth recovery's figure. Its earlier history: the first recovery saved 13.2% and the second 19.98% (runs/l2/recovery1 and recovery2), after which the memory guard was given by corner, check and side and near-critical endpoints were limited by the coupling spread. In recovery 3 the fast hold WNS fell from 6.79 to 3.12 ps at g_way[7].data_ram/wd_in[4] through coupling from four rerouted neighbours on its data bus (runs/l2/recovery3). The swaps that the memory guard still stops lie on paths that a RAM launches and are limited by slow setup.
   * - L2 hold-cell removal
     - The start's 42 hold cells by the tool's rule were all kept by the first tool: 34 for the 18 ps memory guard, 6 for slack and 2 as port buffers (runs/l2/start). With the guard by corner, check and side, recovery 3 removed one, a buffer in front of four tag RAMs' data pins, and kept 23 for slack, 8 for electrical limits, 5 for the memory guard, 3 for victim windows and 2 as port buffers (runs/l2/recovery3). No hold cell is left alone for the macro-pin rule itself.
   * - Core after the netlist drop
     - On the mended RTL the drop's flow left +30.4 ps at global routing at 1240 ps, and at 1300 and 1320 ps the final report's power-grid check failed (PSM-0069): a tag RAM's M4 power rails, 5.414 um wide, fell between two pairs of the platform's M5 straps, which repeat every 5.4 um, since the macro placement aligns the columns to the core's edges alone (runs/core_drop/period.md). The drop's own macro placement now moves such a RAM onto the straps, and its start at 1320 ps (+81.3 ps, 6.2%) is judged and frozen, with its noise runs, settings and bands (runs/core_drop/noise). Its first recovery passes every bar and fails the DRC comparison on GATE.S.1, M4.S.3 (24 against up to 23) and V5.M6.AUX.2 (4,032 against up to 4,012) (runs/core_drop/recovery4). Before the mend, the drop's first start, at the release-1 period of 1200 ps, left 57.0 ps of func slow WNS (4.75%), under the period rule, so its period was set again to 1240 ps in SDC files of its own (runs/core_drop/period.md). Its recoveries pass 28 of 28 bars, replay, frozen and equivalence, but not the DRC comparison. Recovery 1 failed it on V5.M6.AUX.2 with 4,089 markers against a band up to 4,053 (runs/core_drop/recovery1). The first fix, layer limits on the guides, was not kept (runs/core_drop/fix1). The second, the held cut layers, took the count to 4,069 at -26.8% (runs/core_drop/recovery2, runs/core_drop/fix2): the held nets kept their V5 cuts, but nets that the router's repair took up around the edits gained 22, which no edit owns and no back-out can give back. One attempt of three is left. The no-edit reroute of each result's nets took func WNS 0.0052 ps under the start, past its band of 0.0038 ps, so that band is thin. Of its 287 hold cells none was removed in either recovery.
   * - Release runs and release 2.0
     - The release targets of the release-1 core, the drop and the L2 ran at 005f336 and again at 3a5bfb6 from clean clones, side by side. At 005f336 each passed every bar but DRC (runs/core/release, runs/core_drop/release, runs/l2/release). At 3a5bfb6 the core passed every step in 176.6 minutes, while the drop failed DRC on V5.M6.AUX.2 in 256.5 minutes and the L2 missed leakage and DRC in 117.9 minutes (runs/core/recovery7, runs/core_drop/recovery2, runs/l2/recovery4), so release 2.0 is not made. On the core's new start the chain at ccea8e6 took 226.1 minutes (57.6 at the memory gate) with the start package up to date and failed the no-edit check and the DRC comparison (runs/core/recovery9); the drop's chain at 669b0cf took 177.6 minutes with no wait at the memory gate and failed the DRC comparison alone (runs/core_drop/recovery5), and the L2 had no release run on these commits. The drop's chain of 256.5 minutes spent 101 of them at the memory gate beside the other two. A recovery that spent its whole 180-minute clock would take the core's and the drop's chains to about six hours, past the bound for the drop. A back-out pass that gives up swaps alone is still reserved apply's full memory estimate at the gate.

Weaknesses
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - reason
   * - Memory gate
     - scripts/memory_gate.sh admits a command when its estimate and the reservations fit under the limit, and asks for that much free memory only while other reservations are held, so an ungated program (a stock flow, a judge started by hand) can still crowd out the first gated stage. With ``MEMORY_GATE_RECORD`` set, as the release target sets it, the gate writes each command's wait and peak memory. The three release runs of 005f336 measured every gated step (runs/l2/release, runs/core/release, runs/core_drop/release), and the L2's estimates were then cut to its own peaks; the other blocks' fit theirs.
   * - Machine replacement
     - Builds live outside the checkout, and a replaced machine lost every start, run and test build of one session. The starts were rebuilt from their frozen inputs (the core's judged identically to its record), and of the runs that were not yet recorded the back-out run was made again, while the core's further streamed no-edit reroutes for its DRC bands were not. It happened again while the held cut layers were being run at full size, and the three recoveries of ce632a2, two of them unfinished and none of them recorded, were lost with their notes. The three starts were rebuilt side by side from their frozen inputs, and each judged start equals its record figure for figure, after which the recoveries were run again.
   * - Thin WNS bands
     - On the core start before the RTL mend the bands came from two no-edit reroutes: 0.3858 ps for func WNS and 0.0073 ps for debug, while single endpoints moved by up to 11.7 ps in the same runs. On the present start three runs gave 0 for func WNS, since each left it higher, and 0.0037 ps for debug, while endpoints moved by up to 8.6 ps (runs/core/noise). The victim screen keeps reroutes away from the near-critical paths, which held both bands in the release recovery, but a reroute that moves a near-critical path by other means (the router's repairs, the clock tree) still fails the bar.
   * - Nets that the router moves without an edit
     - The traces of the first two recoveries (runs/core/trace) found 44 and 21 nets rewired by detailed routing with no edit on them, among them the core clock's root net (2.11 to about 2.6 um of wire) and clock leaves. A route line understates what a round rewired, and a noise run of the route line's nets misses these nets. Clock nets are not victims, since a window around the clock network would cover most of the block.
   * - Windows cover many removals
     - On the core the widened windows keep out 39% of the removals that had room (810 of 2,088 in a dry run) and every flop downsize, since a flop's resize reroutes its clock leaf. The release recovery marked no hold endpoint near-critical, under the earlier rule of the hold noise allowance (10 ps). Hold endpoints are now near-critical below the hold guard (13 ps on the core), which may add victims, and no run of the core has measured how many.
   * - Port budgets that follow a register's clock
     - An input or output budget set with sign-off's ``at_mean_arrival`` takes its reference register at each read of the SDC. Swaps that load the clock tree can move that choice, which shifts every path from the port with no edit on it (runs/ci/slew_cause.md). Selection cannot see it in the session; verify puts the clock's edited registers in reach, and gives up every uncosted edit in reach at once.
   * - Back-out shortfall without the reserve
     - The back-out gives up edits until their predicted costs cover the shortfall, without the reroute reserve that the specification adds.
   * - Memory guard rests on an assumption
     - The guard by corner, check and side assumes that a real memory's clock-to-output and constraints move from typical to each corner by as many picoseconds as the kit's DFFHQNx1, and that the block's SDC derates the single view by 10% as the core's and the L2's do. A relative change (the flop's slow clock-to-output is 42% above typical) would give a far larger slow setup guard. The guard does not cover a real memory's internal clock network. The earlier derivation read the slow clock-to-output at 10 ps of slew (85.377 ps) where the specification names 20 ps (88.158 ps); the present table is printed by scripts/spec/flop_figures.py.
   * - Coupling spread from three runs
     - setup_coupling_ps and hold_coupling_ps are the worst moves of the endpoints that no listed net's path reaches in three no-edit reroutes. Nets that the router rips up and reroutes without a list entry, and listed nets on paths more than the noise allowance above an endpoint's worst, count as coupling, which errs on the wide side. Three runs are a small sample: the L2's measured hold spread of 2 ps was exceeded by the 3.66 ps that rerouted neighbours took from g_way[7].data_ram/wd_in[4] in its third recovery. An endpoint between the coupling limit and the noise allowance that a rerouted own-path net takes past its band fails its round, whose back-out reaches only the edits on its worst path.
   * - The judge's hold difference by hand
     - spread.tcl reports the tool-less-judge difference of each scene as its largest move in either direction, and does not write ``hold_judge_difference_ps`` as a setting, so the value is read from spread.tsv and set by hand, and the ci block's end-to-end chain runs with the default (near-critical hold endpoints held to their start slack).
   * - Held-to values at the femtosecond
     - Start slacks are written to 1 fs, and held-to and band checks allow half of that. The 1,865 endpoints at single-view cells get a target equal to their start slack in selection, where incremental timing strays from a full update by up to about 1 fs.
   * - Rounds reverted a femtosecond under their held-to value
     - A back-out pass reroutes the nets of the edits that it gives up, and their new coupling can take a near-critical endpoint under its held-to value with no edit in reach, which reverts the whole round. A round's own reroute can do the same before any pass. In the runs at 3a5bfb6 and 6ba9b93 this reverted the core's second round at instruction_cache.held_data[3]/D in debug (334.936 against 334.937 ps, runs/core/recovery7 and recovery8) and the drop's first round at pipeline.minstret[63]/D in func (85.532 against 85.533 ps, runs/core_drop/recovery2), while the judge of each result found that scene's WNS inside its band. Only the reverted round's swaps come back, in the closing round. On the drop at 6ba9b93 both rounds were reverted on that endpoint, which starts 4 fs above its held-to value, and the result fell to -9.3% and fails its leakage bar, where the same start gave -26.8% at 3a5bfb6 (runs/core_drop/recovery3). So the tool on main fails the drop's leakage bar in its one recorded run, and whether the drop's rounds survive is decided by femtoseconds of coupling.
   * - One set of extraction rules
     - The platform ships one OpenRCX rules file, so the tool's slow, typical and fast SPEFs are identical, and so are sign-off's; the corners differ in Liberty alone.
   * - OpenSTA's leakage reading
     - The judged figure and the tool's gains are Liberty sums. OpenSTA's report_power, listed beside them, reads 0.896 of the Liberty figure on the core start (0.92 in SLVT, 0.79 in LVT, 0.95 in RVT) and gives logic that no port reaches a duty of zero. The tool's census skipped the 1,490 tie cells as physical until f8e709e, which is why its cell count was below the judge's; both now count 32,048 on the start.
   * - Memory of full-size stages
     - Extracting the full core takes about 25 GB (24.9 GB resident when the kernel killed two that a 19 GB estimate had let start together with a third) and an ECO's marker count about 26 GB (drt::check_drc over the block), and the drop's extraction up to 27.1 GB. Two such stages side by side on the 47 GB machine are killed by the kernel. The tool measures no memory. With ``stage_gate`` set it reserves the estimates of ``stage_gate_gb`` at the gate for its heavy stages (the release runs measured every stage: apply 25.1 GB on the core, 27.3 on the drop and 15.6 on the L2, extraction 23.8, 25.9 and 14.9, replay and verify no more than the apply), and otherwise full-size runs are started so that their heavy stages do not overlap.
   * - Unconfirmed router markers
     - New markers are confirmed one by one with a box check (about 7 s each). Above 40 new markers all are kept unconfirmed, which can cause needless back-outs. A shape changed after detailed routing in the same process is not seen by drt::check_drc, which keeps its own copy of the design.
   * - Fill after a swap-only round
     - Fill beside a swapped cell keeps its old Vt flavour. check_placement passes and the kit has no implant rule in its deck, so this is not checked.
   * - DRT-1231 retry
     - Never seen in a real run. The retry and its screen were exercised only through the test hook ANAHUAC_TEST_DRT1231, which also acts in replay.
   * - Chained removals
     - A chain of removals proposed against a stale input net fails its change-list condition and stops the run (exit 2), from the last committed checkpoint.
   * - Code and specification apart
     - Replay exits 1, not 2, when a line's condition fails, as the tests expect. A stage failure writes no error.txt at the top of the run folder. There is no check of its own for a signal net with two or more pins and no wire. The ``macro`` reason never appears, because macros are skipped before selection. failures.tsv has no check column.
   * - Tests that stand in for the router
     - dr18_window_screen, dr21_marker_identity and nearcrit_held_to run the tool under a stand-in openroad that hooks detailed_route to make a state that the router would not give on demand. dr21_marker_identity writes the new marker line itself, since drt::check_drc does not see a shape added after routing.
   * - Dry run's net list
     - A dry run lists only the nets of the proposal's resizes and removals, not those of cells that legalization moves or of later rounds, so a noise run on it reroutes far fewer nets than the recovery (2 against 12 on the ci block). The random sample is drawn at least as large as the recovery's route lines for that reason. A dry run's summary also names a result state, though it writes no result.
   * - Spread in either direction
     - spread.tcl takes an endpoint's largest move in either direction and over every scene, so a gain in a scene that no bar judges can set a noise allowance (on the ci block a 0.89 ps gain in func at the slow corner set the hold allowance).
   * - CI time
     - ``.ci/run`` took 19.6 minutes on a quiet machine at 90818b2 and 23.2 minutes (1,392 s) on a quiet machine at 77be00a, over the requirement of about 20 minutes. At 77be00a the planted faults took 622 s of the suite's 1,388 s. Which tests grew since 90818b2 was not measured.
   * - Listed test misses
     - tests/pending lists the CI block's end-to-end chain (e2e/ci), whose leakage bar fails, and the planted fault F8, which the early sign-off check misses (Weak planted faults). Every other planted fault that is not marked equivalent is caught. A listed failure passes make test only with the outcome that its row gives, so the chain's row accepts only a run in which every step and every other bar passes and the reroute round is reverted. A time-out, a stopped step, another failed bar or an unread table fails make test. make test passes only while every failure is listed there with its outcome.
   * - Weak planted faults
     - F1 in tests/faults/faults.tsv is equivalent. It makes the 2% drive resistance step of a resize target non-strict, and no two masters of one class in the kit's Liberty sit exactly 2% apart, so F6 was drawn in its place. F5 is equivalent as well, since it changes only the grid of a placement picture that no flow step or check uses, and F7 was drawn in its place. F4 halves a number in the macro placement script, which sign-off does not read, so only the freeze checksum catches it, and that shows only that the file changed. F8 halves the core's early derate to 0.475. Sign-off's early check passes it, since its derate item passed 0.475 as it passes 0.95, and no check in make test times the core, so F8 is missed and stands in tests/pending. F7, the dropped maximum output delay of core_halted, is caught by the early check's output_delay item in both modes. F3 is caught only through the swap costs that it inflates.
   * - RAMs off the power grid's straps
     - A fakeram7_64x21's M4 power rails span 5.414 um and the platform's M5 straps repeat every 5.4 um, so about one x position in eighteen leaves a tag RAM with no strap pair, and the final report stops on PSM-0069. The drop's macro placement moves such a RAM onto the straps (blocks/core/flow_drop/macro_place.tcl). The release-1 core's script does not, and its present start connects every RAM by its position alone, so a change of its core size can hit the same failure.
   * - sta crash on fanout counts
     - sta::max_fanout_violation_count crashes in this build, so the judge counts fanout violations from the report text.
   * - Stock rule counts under their band
     - Until the held cut layers were run at full size, the DRC comparison failed a stock rule whose count fell below its band as well as one above it, taking a low count as a sign that the stream or the sweep had lost shapes. The bands are a few markers wide, so a result with one marker fewer than every no-edit reroute failed (the drop's first recovery on M1.S.2 and V1.S.4, runs/core_drop/recovery1), though the requirements ask only that DRC be no worse. A count under the band now passes and is named, and sign-off's own items that hold each GDS to its database (``gds/wires`` and ``gds/cells``) must pass on both runs instead. The whole-die sweep stops when the deck does not finish on any of its windows, but nothing compares the shapes of a cut window with the GDS, so a window that lost shapes on one run only would now pass unseen.
   * - Judge details
     - compare.tcl resolves the band table's path from the working folder, as sha256sum -c does, so it runs from the repository root. The Liberty leakage reads the original Liberty files, not sign-off's mended copies. judge-figures does not read sign-off's verdict again. The start column of the new-pin bars is always 0.
