anahuac-pwr specification
=========================

anahuac-pwr recovers standard-cell leakage on an ASAP7 block that the stock flow has routed and extracted. It swaps cells to a higher Vt, downsizes cells, and removes buffers and hold cells that the routed wire has made needless. It reroutes what it touched, extracts the whole block again, times every mode at the slow and fast corners, and backs out the edits that cost more slack than the start allows. It runs inside OpenROAD and uses OpenSTA, OpenDB, the detailed placer, the global and detailed routers and OpenRCX. It never calls ``repair_timing``.

The driver ``bin/anahuac-pwr`` is a tclsh script. Every stage runs in a fresh ``openroad`` process that reads one checkpoint from the run folder and writes the next, so the driver can always go back to a checkpoint exactly.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``anahuac-pwr recover -config F -out DIR``
     - the whole recovery
   * - ``anahuac-pwr check -config F -out DIR``
     - validates the inputs and the annotation, writes only its report
   * - ``anahuac-pwr replay -config F -changes FILE -out DIR``
     - applies a change list to a fresh copy of the start
   * - ``anahuac-pwr recover -config F -no_edits -nets FILE ?-nets FILE ...? -out DIR``
     - the noise run: reroutes and re-extracts the listed nets with no edit, one round for each ``-nets`` in the order given, so that a sample can be routed in as many passes as a recovery
   * - ``anahuac-pwr recover -config F -dry_run -out DIR``
     - checks the inputs, takes the snapshot and makes the first round's proposal, applies nothing, and writes ``DIR/nets.txt``: the nets that the proposal's resizes and removals would reroute, in the form that ``-nets`` reads. The nets of cells that legalization would move are not known before it runs and are not in the list. It cannot be given with ``-no_edits``. Its report ends every proposed candidate as ``left_alone`` with reason ``not_reached``, and a move that the proposal passed over for another move of the same instance as ``superseded``

Exit status is 0 when the command did its job (a recovery that ends with every candidate backed out still exits 0), 1 on bad input, and 2 when a stage failed. On bad input nothing is written but ``DIR/error.txt`` and ``DIR/run.log``. ``-out`` must be a new or empty folder, because the driver never mixes two runs.

Configuration
-------------

The configuration is one Tcl file. It is evaluated in a safe interpreter in which only ``set`` and ``$env(NAME)`` work, and every path in it is relative to the working directory. An unknown key or a missing required key is an input error.

.. list-table::
   :header-rows: 1

   * - key
     - example
     - meaning
   * - ``database``
     - ``build/start/core/start.odb``
     - routed start database, never written
   * - ``netlist``
     - ``build/start/core/start.v``
     - Verilog that must match the database cell for cell and pin for pin
   * - ``modes``
     - ``{func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc}``
     - pairs of mode name and SDC, of which the first is the main mode
   * - ``liberty``
     - ``{slow {...} typical {...} fast {...}}``
     - Liberty files for each corner, every Vt flavour and every macro
   * - ``spef``
     - ``{slow s.spef typical t.spef fast f.spef}``
     - supplied parasitics for each corner
   * - ``rcx_rules``
     - ``$env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules``
     - OpenRCX rules, the ones sign-off uses
   * - ``vt_pattern``, ``vt_order``
     - ``{^(.+)_ASAP7_75t_(SL|L|R)$}``, ``{SL L R}``
     - how a master name splits into base and flavour, and the flavours from fastest to slowest
   * - ``dont_use``
     - ``{*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}``
     - masters never used as targets
   * - ``dont_touch``
     - ``{}``
     - instance and net patterns never edited, beside those in the database and SDC
   * - ``fill_cells``, ``tap_cells``
     - ``{FILLERxp5_ASAP7_75t_L ...}``
     - physical masters (fill goes back after routing)
   * - ``min_routing_layer``, ``max_routing_layer``, ``min_clock_routing_layer``
     - ``M2``, ``M7``, ``M4``
     - routing layers of the ECO
   * - ``global_route_adjustment``
     - ``0.25``
     - layer adjustment of the ECO's global route
   * - ``held_cut_layers``
     - ``V5``
     - cut layers on which a rerouted net of a resize or removal may not end with more cuts than its start wire had (see `Held cut layers`_); each must be a cut layer of the technology, and empty turns the hold off
   * - ``setup_guard_ps``, ``hold_guard_ps``
     - ``10``, ``5``
     - guards of the floors (see `Floors and guards`_)
   * - ``hold_judge_difference_ps``
     - empty
     - how far the judge's fast hold slack of one endpoint of the start can read below the tool's, measured before tuning (see `Judging and bars`_). A near-critical hold endpoint is held to it (see `Near-critical endpoints`_). Empty, the default, holds every near-critical hold endpoint to its own start slack, which is safe while the difference is not measured. A value must be a number of at least 0
   * - ``reroute_reserve_ps``
     - ``5``
     - margin above the floor that selection keeps for reroute noise
   * - ``setup_noise_ps``, ``hold_noise_ps``
     - ``4``, ``3``
     - frozen no-edit spread, which acceptance after a reroute allows under the floor (see `Judging and bars`_)
   * - ``setup_wns_band_ps``, ``setup_tns_band_ps``, ``hold_tns_band_ps``
     - empty
     - the bars' frozen bands of setup WNS and TNS at the slow corner and hold TNS at the fast corner, which acceptance holds the tool's own figures to: one number for every mode, or mode and number pairs such as ``{func 0.4 debug 0}`` that name every mode; empty leaves the noise allowance alone in their place (see `Floors and guards`_)
   * - ``bands_table``
     - ``runs/core/noise/bands.tsv``
     - the frozen band table that the judge also reads (``figure mode corner band unit``), in place of the three band keys above; giving both is an input error
   * - ``victim_screen``
     - ``1``
     - 0 turns off the exclusions of `Near-critical endpoints`_ (for experiments and tests)
   * - ``memory_guard_ps``
     - ``18``
     - added margin on paths to or from a single-view cell: one number for every corner, check and side, or the eight keys of `Memory guard`_ (``slow_setup_launch 16.7 ...``), each a number of at least 0
   * - ``setup_coupling_ps``
     - empty
     - the no-edit spread of setup slack at endpoints that no rerouted net's path reaches, measured as in `Judging and bars`_. It takes the place of ``setup_noise_ps`` in the near-critical setup limit and the victim path search (see `Near-critical endpoints`_). Empty, the default, leaves ``setup_noise_ps`` there. A value must be a number of at least 0 and no more than ``setup_noise_ps``
   * - ``hold_coupling_ps``
     - empty
     - the same spread of hold slack. The hold victim path search uses it in place of ``hold_noise_ps``, and where ``hold_judge_difference_ps`` is set as well, the near-critical hold limit is their sum if that is below ``hold_guard_ps``. Empty, the default, leaves the guard and ``hold_noise_ps`` there. A value must be a number of at least 0 and no more than ``hold_noise_ps``
   * - ``spef_match_pct``
     - ``5``
     - largest difference of a net's total capacitance and resistance between the supplied SPEF and the tool's own extraction
   * - ``max_reroute_rounds``, ``max_backout_passes``
     - ``2``, ``2``
     - loop bounds (see `Driver and time box`_)
   * - ``runtime_limit_min``, ``round_budget_min``, ``closing_budget_min``
     - ``180``, ``90``, ``15``
     - the driver's clock (see `Driver and time box`_)
   * - ``stage_timeout_min``
     - ``60``
     - a stage that runs longer is killed and counts as failed (a gated stage counts from the moment its process began)
   * - ``stage_gate``
     - empty
     - command prefix of the memory gate that heavy stages run through, empty (the default) for none (see `Stage gate`_)
   * - ``stage_gate_gb``
     - ``{apply 28 extract 26 verify 4 replay 16}``
     - the stages that go through the gate, each with its memory estimate in whole GB
   * - ``threads``
     - ``8``
     - threads for the router, extraction and timing

Scenes and annotation
---------------------

A scene is one mode at one corner. The tool defines ``MODE_slow`` and ``MODE_fast`` for every mode, and ``MODE_typical`` for the main mode, which is used for leakage only. Setup and hold are guarded in every slow and fast scene. Each corner reads its own SPEF. Derates, uncertainty, loads and exceptions come from the mode's SDC alone.

The annotation rule is applied after every read of parasitics. ``report_parasitic_annotation`` must show no unannotated and no partially annotated driver, the SPEF's nets and pins must equal the database's, and the SPEF must carry the wiring id of the checkpoint that it was extracted from (a ``// anahuac_wiring_id ID`` line at its top, and the database property ``anahuac_wiring_id``). Any miss stops the run. A Vt swap keeps the wiring id, so a swap-only state is timed on the SPEF of its last reroute. The tool never reads a partial SPEF over an older one, because a top-scope read replaces a net's parasitic network while a ``-path`` read merges into it (OpenROAD change "dbSta: read cross-die parasitics on 3D-IC designs", commit message).

Cells whose Liberty gives the same timing at every corner are single-view cells (the fakeram macros). They are found from the Liberty, not by name.

Floors and guards
-----------------

Every endpoint has a floor for each check in each slow and fast scene, fixed at snapshot from the tool's own extraction of the start:

- setup: ``min(start slack, max(scene start WNS, 0) + setup_guard_ps)``
- hold: ``min(start slack, hold_guard_ps)``

The zero in the setup floor keeps a negative start WNS from lowering the floor of passing endpoints, which would let them all fall to the worst one and ruin TNS.

Selection keeps every endpoint's predicted slack at or above its floor plus ``reroute_reserve_ps``, and plus the memory guard of its corner, check and side where a path to it starts or ends at a single-view cell (see `Memory guard`_). After a reroute a state is accepted when every near-critical endpoint is at or above its held-to value (see `Near-critical endpoints`_) and every other endpoint at or above its floor less the frozen noise spread (``setup_noise_ps`` or ``hold_noise_ps``), each scene's WNS, TNS and violation count are within the bars' frozen bands of the start, no slew, capacitance or fanout violation is new at any corner, every router marker matches one of the start's, and no rerouted net of a resize or removal has more cuts on a held cut layer than its start wire (see `Held cut layers`_). The reserve keeps edited paths clear of ordinary noise, and the allowance keeps an unedited endpoint that the reroute moved by a fraction of a picosecond from reverting a round. In the tool's timing of each scene:

- the violation count may not grow;
- the WNS may fall below the start's by at most the noise allowance, and for setup at the slow corner by at most ``setup_wns_band_ps`` where that is narrower;
- the TNS may fall below the start's by at most the noise allowance times the start's violation count (at least once), and for setup at the slow corner and hold at the fast corner by at most ``setup_tns_band_ps`` or ``hold_tns_band_ps`` where that is narrower.

A scene that breaks one of these fails on each endpoint that makes it break, and the edits in reach of those endpoints are backed out as for any failing endpoint. The bands are the judge's, so holding the tool's own figures to them leaves the difference between the two timers uncovered; the guards carry that difference (see `Judging and bars`_).

The guards and the noise spread come from no-edit reroutes of the start that are judged before the tool is tuned (see `Judging and bars`_). The guards are set at or above the worst endpoint spread plus the measured difference between the tool's timing and sign-off's.

Held cut layers
~~~~~~~~~~~~~~~

One of sign-off's stock DRC rules marks every via of one cut layer. The kit's deck asks in V5.M6.AUX.2 that a V5 cut be exactly as wide as the M6 wire across it, measured along the direction that the deck takes to be across M6, and the kit's LEF routes M6 the other way, so every V5 cut on an M6 wire is a marker. The start of the core after the drop has 4,039 of them: its 2,595 V5 cuts on signal nets and 1,444 in the power grid. Each V5 cut that a reroute adds is thus one more marker of a stock rule, whose count the DRC comparison allows only its band from the no-edit reroutes (see `Judging and bars`_): 8 on the core, 14 on the core after the drop and 2 on the L2 slice. In the recoveries that failed that comparison, a few rerouted nets carried all of the growth. On the core after the drop, 13 of the 310 rerouted nets gained 48 V5 cuts between them while the other 297 lost 10; 5 nets of the core gained 15, and 15 nets of the L2 gained 48. Each was a removal's merged net or a net of a resized cell that the router took up to M6 or M7 (runs/core_drop/fix2).

So acceptance holds each net of a round's active resizes and removals to its start wire on every cut layer of ``held_cut_layers``. After a reroute, such a net fails when its wire has more cuts on a held layer than the start wire of the nets that it is made from: itself, and for a removal's input net the output nets that the round's removals merged into it (a restore splits them again). A via with two cuts counts two. The edits in reach are every active resize and removal of the round with a pin on the net, and the removal that merged it, and they are given up together, since the cuts have no cost that could rank them. The back-out pass then puts the checkpoint's wire back on the nets that they restore (see `Wire of a back-out pass`_).

Only the nets that the verified ECO's own ``route``, ``route_retry`` and ``reroute`` lines list are held. In a round these are all the nets of its edits. In a back-out pass they are the nets of the restored edits and of the cells that legalization moved, so a net of a kept edit that the router's repair took up during the pass is not held. The first version held every net of the round's active edits in every pass, and on the L2 the repairs of each of two passes took three other such nets up by two V5 cuts each, so the round was reverted with its 1,325 edits (runs/core_drop/fix2). A net that only legalization or the router's repair of its neighbours changed has no such edit and is not held either. Its cuts are the router noise that the no-edit reroutes measure, and holding it would revert rounds with no edit in reach. A swap changes no wire and is never in reach of this failure, and neither is a resize back to the start's master. The hold is judged against the start, not the last checkpoint, so a net that two rounds reroute is held to the same count both times.

Extraction of the start writes ``snapshot/held_vias.tsv`` from the start's wire, and verify stops when the table is missing, lacks its header, or has a line that it cannot read or a layer that is not held. The check stage and extraction stop with an input error when ``held_cut_layers`` names a layer that the technology lacks or that is not a cut layer.

Memory guard
~~~~~~~~~~~~

The fakeram7 macros have one Liberty, characterized at the typical corner's 0.7 V and 25 C, which is read at every corner. Its timing is flat: 218 ps from ``clk`` to ``rd_out`` at any slew and load, and 50 ps of setup and hold on every input. What this single view misstates at the slow and fast corners cannot be measured in the kit, so the guard rests on an assumption. We assume that the single view is right at typical, and that a real memory's clock-to-output delay and its setup and hold requirements change from typical to each corner by as many picoseconds as those of the flow's flop.

The flop is DFFHQNx1_ASAP7_75t_L, read from the LVT sequential Liberty of each corner (asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib and its FF and SS files). Clock-to-output is taken at 20 ps of ``CLK`` slew and 5.76 fF of load, and the constraints of ``D`` at 20 ps of ``D`` slew and 20 ps of ``CLK`` slew. Both points lie on the tables' grids. ``scripts/spec/flop_figures.py`` prints the table below from the installed Liberty.

.. list-table::
   :header-rows: 1

   * - figure
     - TT (ps)
     - FF (ps)
     - SS (ps)
     - FF - TT (ps)
     - SS - TT (ps)
   * - ``CLK`` to ``QN``, rising
     - 61.962
     - 46.023
     - 88.158
     - -15.939
     - +26.196
   * - ``CLK`` to ``QN``, falling
     - 59.704
     - 44.338
     - 85.582
     - -15.365
     - +25.879
   * - setup, ``D`` rising
     - 7.028
     - 4.165
     - 12.226
     - -2.863
     - +5.198
   * - setup, ``D`` falling
     - 1.465
     - 0.908
     - 1.692
     - -0.558
     - +0.227
   * - hold, ``D`` rising
     - -0.085
     - 1.786
     - -1.118
     - +1.872
     - -1.033
   * - hold, ``D`` falling
     - 12.076
     - 11.699
     - 18.026
     - -0.378
     - +5.949

The blocks' SDC already widens the single view. It derates every cell and net by 5% early and late, and the fakeram7 cells' delays by 10% in place of that (``set_timing_derate -cell_delay`` on ``*/fakeram7_*``, 0.90 early and 1.10 late). A cell-delay derate leaves timing checks alone, so the memories' 50 ps of setup and hold are read as they stand. The guard is the amount by which the timer's reading of the single view, with these derates, falls on the unsafe side of its reading of the assumed real memory, which would take the 5% of every other cell:

- A path launched by a memory loses hold slack when the memory is faster than the timer reads it. At the fast corner the timer reads 0.90 x 218 = 196.200 ps, and the assumed memory would read 0.95 x (218 - 15.939) = 191.958 ps, so the guard is 4.242 ps. At the slow corner the memory is slower and hold needs no guard.
- A path launched by a memory loses setup slack when the memory is slower than the timer reads it. At the slow corner the timer reads 1.10 x 218 = 239.800 ps and the assumed memory 1.05 x (218 + 26.196) = 256.406 ps, so the guard is 16.606 ps. At the fast corner setup needs no guard.
- A path captured by a memory loses the constraint's change where it grows: hold by 1.872 ps at the fast corner and 5.949 ps at the slow corner, and setup by 5.198 ps at the slow corner. At the fast corner setup shrinks and needs no guard.

Each figure is rounded up to 0.1 ps, which gives the eight values of ``memory_guard_ps``:

.. list-table::
   :header-rows: 1

   * - key
     - ps
     - key
     - ps
   * - ``slow_setup_launch``
     - 16.7
     - ``fast_setup_launch``
     - 0
   * - ``slow_setup_capture``
     - 5.2
     - ``fast_setup_capture``
     - 0
   * - ``slow_hold_launch``
     - 0
     - ``fast_hold_launch``
     - 4.3
   * - ``slow_hold_capture``
     - 6.0
     - ``fast_hold_capture``
     - 1.9

An endpoint is on the launch side when a path to it starts at a single-view cell, and on the capture side when it is an input pin of one. Its guard in a scene and check is the launch value where it is on the launch side plus the capture value where it is on the capture side, at the scene's corner, so a path from one memory to another carries both. A candidate is on the launch side when its instance lies in the fanout of a single-view cell's outputs up to the registers, and on the capture side when it lies in the fanin of a single-view cell's inputs. Its guard at each of its pins and scenes is found the same way. A single number for ``memory_guard_ps`` gives that guard on every check, corner and side, which was the rule before the derates were counted.

The values hold only for an SDC that derates the single view as the blocks' does. A block whose SDC differs derives its own by the rule above. The guard does not cover the clock network inside a real memory, which the single view has no arc for.

Near-critical endpoints
-----------------------

The bars hold each scene's WNS to a band that the no-edit reroutes measured, and on the core that band is a fraction of a picosecond. A reroute changes the coupling of nets that were never edited, so an endpoint that starts close to its scene's WNS can set a new WNS with no edit on its path. The floors do not stop this, because acceptance allows the noise spread under a floor and the spread is wider than the band. Snapshot therefore marks the endpoints that can move a banded figure, keeps every reroute away from their paths, and holds them to the band.

The rules apply in the banded scenes, setup at the slow corner and hold at the fast corner of every mode. An endpoint is near-critical when its start slack is

- for setup, below the scene's start WNS plus ``setup_coupling_ps``, or below ``setup_coupling_ps`` when the start WNS is negative (``setup_noise_ps`` in both places when ``setup_coupling_ps`` is empty);
- for hold, below ``hold_guard_ps``, or below ``hold_coupling_ps`` plus ``hold_judge_difference_ps`` where both are set and the sum is lower.

The hold limit is the guard and not the noise allowance, because the guard also carries the amount by which the judge reads fast hold below the tool. An endpoint between the allowance and the guard could otherwise be taken to a judged violation by reroute noise alone. Every other endpoint of the scene is held by its floor less the noise spread, which keeps it above the start WNS, and for hold at or above the guard less the noise spread, which is at least ``hold_judge_difference_ps``. So only near-critical endpoints can move a WNS, a TNS or a violation count past its band.

The setup limit is the coupling spread where it is measured. The noise runs move an endpoint in two ways. A rerouted net on one of its paths changes that path's own wire, and on the L2 this moved one endpoint by 12.4 ps. Coupling from rerouted neighbours moves an endpoint whose paths keep their wire, and there the L2's runs moved no endpoint by more than 3.3 ps (runs/l2/noise). The victim rules below keep every edit and every rerouted net off the paths of a near-critical endpoint, so only coupling can move it, and the coupling spread is the margin that it needs. An endpoint above the coupling limit but within ``setup_noise_ps`` of the WNS is no longer near-critical. Its floor is its start slack, so selection gives no edit on its paths any room, and the nets of its paths are rerouted only for an edit with no predicted cost there or as nets that the router names. If it then falls past the WNS band, its scene fails on it and the edits on its worst path are in reach. A fall that no edit is in reach of reverts the round.

The hold limit follows the same reasoning. The guard is the full spread plus the judge's lower reading, and with the victim rules only coupling can move a near-critical endpoint, so an endpoint below the coupling spread plus ``hold_judge_difference_ps`` is the one that coupling alone could take to a judged violation. A hold endpoint above that limit and below the guard has its start slack as its floor, as for setup.

A near-critical endpoint is held to its held-to value, with no noise allowance under it:

- setup: ``min(start slack, max(scene start WNS - setup WNS band, 0))``
- hold: ``min(start slack, hold_judge_difference_ps)``, or the start slack when ``hold_judge_difference_ps`` is empty

The band is the mode's ``setup_wns_band_ps``, and the noise allowance where no band is set, as in acceptance. A near-critical hold endpoint that stays at or above ``hold_judge_difference_ps`` in the tool's timing stays at or above zero in the judge's. An endpoint that fails at the start is thus held to its own start slack. A start failure is never a failure of a round by itself, and only a fall below the held-to value counts. A near-critical endpoint is never held under its floor less the noise spread either, so acceptance takes the larger of the two, while ``nearcrit.tsv`` gives the held-to value of the rule above.

For example, with ``hold_noise_ps`` 10, ``hold_guard_ps`` 13 and ``hold_judge_difference_ps`` 2.7, a fast hold endpoint that starts at 11 ps is near-critical, and a state that takes it below 2.7 ps fails. One that starts at 1.5 ps is held to 1.5 ps, and one that starts at 13 ps is not near-critical and is held at 3 ps by its floor less the noise spread.

The victim nets are the signal nets of each near-critical endpoint's worst data path, and of every other data path to it whose slack is within the noise spread of the worst (``setup_coupling_ps`` or ``hold_coupling_ps`` where it is set, since only coupling can then make another path the worst). Clock nets are not victims, because the clock network is protected from edits and a window around it would cover most of the block. Snapshot writes ``nearcrit.tsv``, ``victims.tsv`` and ``windows.tsv`` (see `Run folder`_).

Victims are kept out of every edit's reach:

- No edit is placed on a victim net. A candidate whose instance has a pin on a victim net is left alone with ``victim_net``.
- A victim's window is every gcell that its start wire occupies, widened by one gcell on each side, on its own routing levels and those within two of them. The screen is geometric, because OpenRCX grounds couplings below its threshold and leaves no coupling record of a small new neighbour. A resize or removal whose rerouted nets have start wire inside any window is left alone with ``victim_window``.
- After the ECO's incremental global route, the guides of every rerouted net are checked against the windows before detailed routing. When some enter a window, the ECO stops before detailed routing, the edits that own those nets are left alone with ``victim_guides``, and the ECO runs again without them. After two such restarts the remaining hits are accepted and left to the back-out reach below.
- Nets that detailed routing names in a DRT-1231 stop are screened the same way. When a named net is a victim or its start wire or guides enter a window, the ECO stops, the edits whose cells lie in the gcell of the blocked pin are left alone with ``blocked_pin``, and the ECO runs again without them instead of rerouting the named net. Named nets that pass the screen are rerouted as before, and each is charged to the edits whose cells lie in its blocked pin's gcell.

The victim paths of an endpoint are searched with up to 1000 paths, and the snapshot log names any endpoint that reaches that cap. The start slacks of ``nearcrit.tsv`` are those of ``floors.tsv``. ``victim_caps.tsv`` gives the timer's wire capacitance of each victim (the sum of its extracted ground and coupling capacitance, without pin loads) in the main mode's scene of each corner. The window screen of selection reads the wire of the state that the proposal starts from. A cell lies in a gcell when its box overlaps it, a pin's gcell is the one at the centre of its box, and a removed cell counts at the place that its restore line keeps. An edit that a screen leaves alone takes the other inverter of its pair with it. The screens of new guides and of named nets share the two restarts of a round, and the ECO after them writes its remaining hits to ``screen.tsv`` and goes on. Back-out passes are never stopped by a screen, because their lines must be applied, but they charge named nets like any ECO. A named net that fails the screen with no edit in the gcells of its blocked pins is rerouted as before, charged to nothing. Every ECO writes ``roundN/charged.tsv`` (``net edit``), and a stopped one writes ``roundN/screen.tsv`` (``edit net reason``), kept as ``screenK.tsv`` for the K-th restart. The test hook ``ANAHUAC_TEST_DRT1231`` acts in replay too, so a replay of a list made under it needs the same setting.

``victim_screen 0`` turns the exclusions off, for experiments and tests. The held-to values and the reach below still apply.

After a round's extraction a victim is disturbed when its total capacitance, ground and coupling, differs from the start's by more than 0.001 fF at the scene's corner. The back-out reach of a failing endpoint then holds the edits on its worst path, and every edit whose rerouted nets, or named nets charged to it, have new wire inside the window of a disturbed victim on that path. Such a failure is backed out by cause, and a round is reverted only when nothing is in reach even so. The resizes and removals in reach of a reverted round's failures are not proposed again, and end as ``reverted``. Its swaps still go to the closing round, which confirms them in the session.

Router markers are matched to the start's by rule, layer, box and nets. Every marker with no match gives up the edits whose nets cross its box or whose cells lie under it. A start marker that disappears earns no credit.

Moves
-----

.. list-table::
   :header-rows: 1

   * - move
     - change list verb
     - reroute
   * - Vt swap to the next slower flavour of the same footprint
     - ``swap``
     - no
   * - downsize to a smaller drive of the same function and flavour
     - ``resize``
     - yes
   * - buffer or inverter-pair removal off the clock network
     - ``remove``
     - yes
   * - hold-cell removal, the removal of a hold cell
     - ``remove``
     - yes

A swap target must have the same size, site and pin shapes as the current master. Predictions are bounded in the direction of each check. Hold gets no credit for the delay that a heavier load adds to a driver, and setup pays for it.

A hold cell is found by timing, not by name. It is a removal candidate (a buffer, a delay cell or an inverter pair) off the clock network whose paths are limited by fast-corner hold in some mode. For each mode, let ``H`` be the worst hold slack through the candidate's output pin in the mode's fast scene and ``S`` the worst setup slack through that pin in its slow scene, as the timer gives them for the start with the tool's own extraction. The candidate is a hold cell when, in at least one mode, a hold path passes through it and

``H < 50 ps`` and ``10 H < S``

where a mode with no setup path through the pin counts as ``S`` unbounded. Both inverters of a pair are hold cells when either is one, and a cell that ``clock_network`` protects never is one. The 50 ps bound is about the fast delay of the kit's largest hold buffer (HB4xp67_ASAP7_75t_L, 54.6 ps rising at 20 ps input slew and 5.76 fF in asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib), so a hold cell sits on a path with less fast hold slack than about one hold buffer's delay. The rule is applied once, by the first proposal of a recovery or a dry run, to every removal candidate whatever its outcome, and a later round keeps the name. Its costs and its room are those of any removal.

Protected objects
-----------------

Each is a reason in the report, and none is ever edited:

.. list-table::
   :header-rows: 1

   * - reason
     - objects
   * - ``clock_network``
     - cells that the timer traces from any clock source in any mode (tree buffers, the clock mux, clock gates)
   * - ``macro``
     - macros
   * - ``port_buffer``
     - the buffer at each port
   * - ``dont_touch``
     - dont_touch instances and nets from the database, the SDC or the configuration
   * - ``sdc_reference``
     - instances that any mode's SDC names, or whose pins or nets it names (removal only)
   * - ``physical``
     - taps, fill, tie cells, decaps and other cells without timing arcs
   * - ``dont_use``
     - candidates whose only target is a dont_use master

After each load the tool checks that every object that the SDC matched at the start still matches, so an edit can never drop a constraint in silence.

A buffer, hold cell or inverter pair that drives a macro pin or is loaded by one is not protected. Its swap and downsize are treated as any other, and its removal is allowed when both of these hold:

- The electrical prediction of `Selection`_ keeps the macro pin within its Liberty limits at every corner after the removal. A macro input pin that the merged net loads is checked for slew. A macro output pin that drives the merged net is checked for capacitance and for slew, the slew of the pin itself and of every load of the merged net. A removal that would take a macro pin past a limit is left alone with ``macro_pin``, and one that takes any other pin past a limit with ``electrical``.
- The room rule of `Selection`_ holds with the memory guard on every endpoint that a path from or to a single-view cell reaches, which covers the paths through a buffer at a single-view macro's pin. A removal without that room is left alone with ``memory_guard`` or ``no_slack``.

A macro whose Liberty differs between the corners gets no memory guard, and its pins are held to their limits like any other.

Selection
---------

The gain of a candidate is the drop of its instance's leakage at the typical corner (all of it for a removal). The leakage of a master is the sum of its state-independent ``leakage_power`` groups, those without a ``when`` condition, in the typical Liberty, which is the figure that the judge sums. A standard-cell master without such a group stops the stage. The cost of a candidate in each slow and fast scene is the slack that the edit is predicted to take from the worst path through it, for setup and for hold, bounded as in `Moves`_. A predicted gain in slack counts as zero cost, so that one edit never buys room for another. The report's ``cost_ps`` is the largest cost over the scenes.

Candidates are ranked by gain over cost, in nW per ps. Candidates with no cost in any scene come first, in order of gain. An instance gets at most one move in a proposal, the one that ranks highest.

An edit is on a path if it changes the cell, the load or the driver of any net that the path crosses. A downsize is therefore on every path through its input net, because that net's driver sees a smaller load, and a removal is on every path through both nets that it merges. Three INVx4 loads of one BUFx2 downsized to INVx2 shed 4.1 fF, which speeds the driver up by about 5 ps at the fast corner and takes 5 ps of hold from a fourth branch that holds no edit (DR-3 in the design review table).

Slack is shared endpoint by endpoint. The room of an endpoint in a scene is its slack less its floor and less ``reroute_reserve_ps``, and less its memory guard as well where a path to it starts or ends at a single-view cell (see `Memory guard`_). We walk the ranking and take a candidate only if its cost fits the room that is left at every endpoint that it is on. The room of each of those endpoints then falls by that cost. A candidate that does not fit is left alone with ``no_slack``, or with ``memory_guard`` where only the memory guard is short. Summing the costs at an endpoint overstates its loss when two edits sit on different paths to it, and that error is on the safe side.

A candidate that Liberty predicts would make a new slew, capacitance or fanout violation at any corner is left alone with ``electrical`` before ranking. For a removal the prediction adds the output net's capacitance, less the buffer's input pin, to the load of the input net's driver. Its capacitance is then the present value plus that load, its fanout the present count plus the output net's loads less one, and the slew at each pin of the merged net the present value plus twice the driver's Liberty drive resistance times that load. Where the limit broken is a macro pin's, the reason is ``macro_pin`` instead (see `Protected objects`_).

Vt swaps need no reroute, so they are confirmed in the session. Propose applies the chosen swaps with the change-list code, updates timing on the SPEF of the last reroute, and checks every endpoint against its floor plus the reserve, plus the memory guard where it applies, plus the predicted costs of the proposal's removals and resizes that are on it. While an endpoint falls short, its worst path gives up its most costly swap, which returns to the pool. Propose never writes the database, so the session's trials leave the checkpoint as it was.

Removals and resizes are proposed on their predicted costs and are confirmed only after the reroute, by verify and the back-out passes of `The ECO round`_. A removal's cost models the merged net as the extracted RC of both nets.

The first round proposes all three kinds of move. A later round proposes from the candidates still open, on the timing of the last committed state, so it can only use slack that earlier rounds left or freed. The closing round proposes swaps alone. A candidate still open when the run ends is left alone with ``no_slack`` if it was ever proposed or tried, and with ``not_reached`` otherwise.

The ECO round
-------------

A round applies the proposal, reroutes what it touched, and extracts the result. Steps 1 to 6 run in one ``openroad`` process:

1. Read the last committed checkpoint, remove fill and start incremental global routing (``eco_begin``).
2. Apply the edits in order. A swap or resize replaces the master. A removal moves the loads of its output net to its input net and deletes the cell and the output net.
3. Lock every unchanged cell, legalize the changed ones, and unlock.
4. Destroy the wires of every net whose pins changed or moved and end incremental global routing. Check the new guides against the victim windows, and stop before detailed routing if any enters one (see `Near-critical endpoints`_). Run detailed routing (``route``).
5. Insert fill, and check that the nets given new guides are exactly the changed ones.
6. Write the checkpoint with a new wiring id, extract every corner with OpenRCX into a SPEF that carries that id, and write the router's markers.

Incremental global routing must start before the edits. The router marks a net dirty only through callbacks that ``-start_incremental`` registers (instance moves, master swaps, pin connections), and a destroyed wire triggers none of them. Started after the edits in a second process, it would find no dirty net, and a net merged by a removal would reach detailed routing with guides that stop at the deleted buffer (DR-2). The guide check in step 5 catches exactly that.

A fresh verify process then loads the checkpoint under the annotation rule of `Scenes and annotation`_, checks the SDC objects of `Protected objects`_, times every scene and writes ``slack.tsv``, ``failures.tsv`` and the state's figures. The state is clean when it meets the acceptance rule of `Floors and guards`_.

A state that is not clean goes through back-out passes. Each failure gives up edits by its cause:

.. list-table::
   :header-rows: 1

   * - failure
     - edits given up
   * - endpoint under its floor less the noise spread, or a near-critical endpoint under its held-to value
     - the edits on its worst path, and on every net of that path whose cell, load or driver changed, most costly first, until their predicted costs cover the shortfall plus the reroute reserve, and every edit with new wire in the window of a disturbed victim on that path (see `Near-critical endpoints`_)
   * - WNS, TNS or violation count of a scene outside its band
     - as for a failing endpoint, for the endpoints of that scene that lost the most slack since the start, until the figure is predicted back inside its band
   * - new slew, capacitance or fanout violation
     - the edits that change the cell, load or driver of the violating net
   * - router marker with no match among the start's
     - the edits whose nets cross the marker's box or whose cells lie under it
   * - rerouted net with more cuts on a held cut layer than its start wire
     - every active resize and removal of the round with a pin on the net, and the removal that merged it

A swap or resize is given up by the reverse ``swap`` or ``resize`` line, and a removal by a ``restore`` line at the cell's old place. A pass is an ECO of its own on the round's latest state, with its own ``round`` line in the change list and its own verify, and it writes ``roundN/backoutM/``. It puts the wire of the last committed checkpoint back where it can (see `Wire of a back-out pass`_). If any failure has no edit in reach, the round reverts at once.

A round that is still not clean after ``max_backout_passes`` passes, or when the clock allows no further pass, reverts to the last committed checkpoint and leaves nothing in the change list. Its swaps were clean in the session before the reroute, so they go to the closing swap round. Its other candidates return to the pool, and end as ``reverted`` unless a later round takes them or commits another move of their instance. A backed-out candidate also returns to the pool, and one that is backed out in two rounds is left alone with ``backed_out_twice``. The moves of the same instance that the proposal passed over for a backed-out, reverted or screened one return to the pool as well, since nothing on that instance was kept. A swap of a buffer whose removal was backed out for its V5 cuts changes no wire, so the closing round can still take it. A clean state is committed, and it becomes the last committed checkpoint.

Detailed routing on a routed ASAP7 block can stop with DRT-1231 (a pin without an access point) on nets that were not touched. This is an expected path and no failure. The process destroys the wires of the named nets too, routes once more and writes a ``route_retry`` line, so that replay and the noise runs reroute the same nets. The guide check then expects the changed nets plus the named ones. A second DRT-1231 stop in the same process is a stage failure.

DRT-1231 cannot be provoked on demand, so for tests the environment variable ``ANAHUAC_TEST_DRT1231`` may list pins (``instance/pin``). The first detailed routing of each ECO process then routes as usual and stops as if DRT-1231 had named those pins.

Wire of a back-out pass
~~~~~~~~~~~~~~~~~~~~~~~

A pass that routed its restored nets afresh would draw new coupling on the very paths that failed, and the endpoint could fail again by a tenth of a picosecond with no edit near it. A pass therefore puts the wire of the last committed checkpoint back on every net whose connections it restores exactly, and the router routes only what then conflicts. The checkpoint is the state of the last committed round, or the start (round 0) when no round was committed before this one.

The nets of a pass are those that any ECO reroutes: the signal nets of every resized or restored cell and of every cell that legalization moved, and the input net of every removal. After legalization each of them is compared with the net of the same name in the checkpoint. It connects as in the checkpoint when

- the checkpoint's net exists and has wire,
- both nets have the same pins, cell pins by instance and pin name and ports by name, and
- every instance with a pin on the net has the same location and orientation as in the checkpoint, and a master whose shapes of that pin (layer and box in the master) are the same. A Vt swap keeps them, and a resize or a move in general does not.

Such a net is rewired, unless its checkpoint wire carries a non-default rule or a mask colour, which are not copied. Every other net of the pass is routed afresh as before. The pass's ``rewire`` line lists the rewired nets (see `Change list`_).

The route line destroys the wires of all the pass's nets and gives each of them new guides, as in a round, so the guide check of step 5 still expects exactly the pass's nets. Between global and detailed routing each rewired net gets a copy of its checkpoint wire: the checkpoint database is read as a second database, each wire is decoded there and encoded into the current block, path by path, with every point, extension, via, patch rectangle and pin connection, and with layers, vias and pins mapped by name. A block via that the current block lacks is copied into it. The copy must decode to the same operations, coordinates and names as the checkpoint's wire, or the stage fails. The copy writes no other net's wire, so right after it every net that is not rewired has the wire that it had before the copy, and the nets outside the pass have the wire of the round's latest state.

Detailed routing then runs as in a round. It routes the nets that have no wire and repairs its own markers, and in doing so it may rip up and route again a copied wire that overlaps, or breaks a rule against, wire drawn since the checkpoint. After it (after its ``route_retry`` if DRT-1231 stopped it), every rewired net that the router's final marker report names gets fresh wire: its wire is destroyed and detailed routing runs once more along the guides that global routing gave it. This is the ``reroute`` line, written even when it names no net. A DRT-1231 stop in it is a stage failure.

A rewired net is ``restored`` when the reroute did not name it and its final wire decodes the same as the checkpoint's, and ``rerouted`` otherwise. The pass writes ``rewire.tsv`` (``net outcome``, one row for each rewired net), and ``summary.txt`` gives for each pass the number of nets on its route line and the numbers restored and rerouted.

The wire is the checkpoint's, but the state after the pass is a new one: the wire drawn around the restored nets since the checkpoint stays. The pass gets a new wiring id, its own extraction and its own verify under the annotation rule, and the SPEF of the checkpoint is never used for it. The victim rules are unchanged: a pass is not stopped by a screen, and in the back-out reach a rewired net counts as a rerouted net of the edit that restored it, whether its wire came back or not.

Driver and time box
-------------------

The driver runs the stages in turn, each in a fresh ``openroad`` process that reads one checkpoint and writes the next into the run folder.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - check
     - the configuration and every input
     - ``check/``
   * - snapshot
     - the start database and the supplied SPEF
     - ``snapshot/``, the tool's own extraction, floors, start figures and SDC objects
   * - propose
     - the last committed checkpoint, the floors and the open candidates
     - ``roundN/proposal.txt`` and the round's candidate table
   * - round
     - the last committed checkpoint and the proposal
     - ``roundN/state.odb``, its SPEF files and markers
   * - verify
     - the state of the round or of its last pass
     - ``slack.tsv``, ``failures.tsv`` and the figures of that state
   * - back-out pass
     - the latest state of the round and the edits to give up
     - ``roundN/backoutM/``, then its own verify
   * - closing
     - the last committed checkpoint
     - ``closing/``
   * - finish
     - the closing state
     - ``result/``, ``changes.txt``, ``report.tsv``, ``summary.txt``

A checkpoint is a database, its SPEF for each corner and the change-list lines that lead to it. The committed checkpoints are the start, with the tool's own extraction from snapshot, and the state of every round that came out clean. A swap-only state keeps the wiring id of its last reroute and is timed on that SPEF.

A stage fails when its process crashes, exits with an error, prints an error that the stage does not expect, or runs past ``stage_timeout_min``. Any stage failure other than DRT-1231 ends the run from the last committed checkpoint. Finish then writes ``result/``, the change list and the report from that checkpoint, the candidates of the failed round end as ``reverted``, and ``summary.txt`` and ``error.txt`` name the stage and its error. The closing round is skipped, and the exit status is 2. A failure in check or snapshot writes no result, because nothing has been committed and the start is never written.

The driver keeps a clock from the start of the command, less the time that stages waited at the stage gate (see `Stage gate`_), and it starts work only if the work's budget still fits under ``runtime_limit_min``. A reroute round starts only if the elapsed time plus ``round_budget_min`` fits. A back-out pass starts only if the elapsed time plus the measured time of the round's own ECO and verify, plus ``closing_budget_min``, fits, since a pass reroutes the same block and costs about as much, and the closing round must still follow. When neither fits, the driver goes to the closing round. The stage budgets are those of `Budgets`_.

On the core the round bounds follow from this clock and the times that the first full-size recovery measured (runs/core/recovery1): check and snapshot 5 minutes, a propose 13, an ECO 17 and a verify 2, so a round takes 32 minutes and a back-out pass 19; the closing round with its verify and the finish take 11. ``round_budget_min`` of 90 covers a round with two passes and a DRT-1231 retry (32 + 38 + 17 = 87). Round 1 with two passes ends by minute 75, so round 2 can start. Two clean rounds end by minute 69, so the clock alone would let a third start; ``max_reroute_rounds`` of 2 stops there. With two passes in each round and no retry the recovery ends by 5 + 2 × 70 + 11 = 156 minutes. Retries and slower passes are absorbed by the clock: a pass that would end after minute 165 is not started, so the closing round starts by minute 165 and the latest end is about 176 minutes.

The release recovery of the core (runs/core/recovery4) took 42.9 minutes: two clean rounds of about 19 and 15 minutes, each with one stop of the guide check that cost 8 seconds before the ECO ran again, and a closing round of 5 minutes. The victim screen leaves fewer resizes and removals to route, so the ECO took 10 minutes instead of 17.

The clock only decides when work starts. A stage that overruns its budget is stopped by ``stage_timeout_min``, which is set at 60 minutes to cover the longest stage, an ECO of 17 minutes with its retry, with room for a slower machine.

Stage gate
~~~~~~~~~~

On a shared machine the heavy stages can run through a memory gate: a command that takes a memory estimate in GB and a command, and runs the command once that much memory is free. ``stage_gate`` is the gate's command prefix, a Tcl list, and ``stage_gate_gb`` names the stages that go through it, each with its estimate in whole GB. A gated stage is started as ``{*}stage_gate GB openroad ...``. With ``stage_gate`` empty, or for a stage that ``stage_gate_gb`` does not name, the stage is started directly and has no wait.

The first line that a stage process runs writes the time at which it began (milliseconds since the epoch) to ``NAME.began`` in its folder. The wait of a gated stage is that time less the time at which the driver launched the gate command, so the start-up of ``openroad`` counts as wait as well. A gated stage whose process never began waited until it ended.

Every wait is taken out of the driver's clock. The clock is the wall time since the start of the command less the sum of the waits so far, and it gives the elapsed time that decides whether a round or a back-out pass starts, the time of the round's own ECO and verify that a pass is weighed with, and the runtime that is held to ``runtime_limit_min``. A stage's time is its wall time less its wait, and the ``stage_timeout_min`` of a gated stage runs from the moment its process began, so a wait never times a stage out. A gate that waits any time before each stage therefore leaves the rounds, the passes, the change list and the report as they are without it. The driver sets no limit on a wait.

``run.log`` gives the wait of each gated stage on its line, and its last line the wall time and the total wait. ``summary.txt`` gives each stage's wait, and the wall time, the total wait and the gate-free time against ``runtime_limit_min``.

The estimates are settings, not derived by the tool, and the defaults are the core's. The kernel's reports of two killed extractions of the core's start gave 24.9 GB of resident memory each, and of the drop's 24.9 and 27.1 GB, where an earlier estimate of 19 GB had let three start together. Extract, the extraction of check and snapshot, is given 26 GB. Apply (a round's ECO or a back-out pass) holds the router's marker count over the block, about 26 GB, and its own extraction, and is given 28 GB. Replay runs the same detailed routing without the marker count or the extraction. Its segments peaked at 12.1 GB on the core and 13.2 GB on the drop in their release runs, where apply peaked at 25.1 and 27.3 GB and extract at 23.8 and 25.9 GB, and is given 16 GB. Verify peaked at 2.5 GB against its 4 GB. A back-out pass also holds the committed checkpoint as a second database, which no run has measured. The other stages run directly. The release target sets ``MEMORY_GATE_RECORD``, with which scripts/memory_gate.sh appends each gated command's estimate, wait, peak resident memory and time to a table.

Change list
-----------

The change list is text with one operation a line, each line a Tcl list. It holds every operation that the surviving database went through, in order. A reverted round leaves nothing in it. Each edit states the condition that it expects.

.. list-table::
   :header-rows: 1

   * - line
     - condition checked before it is applied
   * - ``start SHA256``
     - the first line, with the checksum of the start database file
   * - ``round N``
     - marks the start of an ECO round or a back-out pass
   * - ``eco_begin``
     - removes fill and starts incremental global routing
   * - ``swap INST FROM TO``
     - INST has master FROM
   * - ``resize INST FROM TO``
     - INST has master FROM
   * - ``remove INST MASTER IN_NET OUT_NET``
     - INST has master MASTER, its input on IN_NET and its output on OUT_NET. OUT_NET's loads move to IN_NET, and INST and OUT_NET are deleted
   * - ``restore INST MASTER IN_NET OUT_NET X Y ORIENT LOADS``
     - INST and OUT_NET do not exist and every pin in LOADS is on IN_NET. The line recreates them at X Y (DBU) and moves LOADS back
   * - ``legalize INSTS``
     - every named instance exists (all other cells are locked while it runs)
   * - ``rewire N SHA256 NETS``
     - written by a back-out pass after its ``legalize`` line. N is the number of the last round before this one in the list, or 0 when there is none, and every net of NETS connects as in the state after round N (the start for 0) by the rule of `Wire of a back-out pass`_. SHA256 is the checksum of that state's wire of NETS, decoded with every object named, in the order of NETS. The following route line copies that wire onto NETS between global and detailed routing
   * - ``route NETS``
     - destroys the wires of NETS, ends incremental global routing, copies the wire of a preceding ``rewire`` line, and runs detailed routing
   * - ``route_retry NETS``
     - after a DRT-1231 stop, destroys the wires of NETS too and routes again
   * - ``reroute NETS``
     - in every round with a ``rewire`` line and in no other, after its route and any ``route_retry``. NETS are exactly the rewired nets that the last detailed routing's marker report names (empty when none). Destroys their wires and runs detailed routing again
   * - ``fill``
     - inserts fill

Within a round the lines come in the order ``round``, swaps, ``eco_begin``, edits, ``legalize``, ``rewire``, ``route``, ``route_retry``, ``reroute``, ``fill``, where each line after the swaps is there only if the round reroutes, and ``rewire``, ``route_retry`` and ``reroute`` only when they apply. A list out of this order does not parse.

Replay parses the whole list first and checks the start's checksum, then applies the lines in order, checking each condition against the state that the earlier lines left. Each round and each back-out pass runs in its own process, as in the recovery. Replay keeps the state after the last line of each round until it ends, and a ``rewire`` line reads its wire from the state after round N, the same state that the recovery committed. At the first failing condition it stops and writes no database. Replay gives the same netlist, placement and wires as the recovery.

Run folder
----------

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``run.log``
     - the driver's log, one line a stage with its time
   * - ``changes.txt``
     - the change list
   * - ``report.tsv``, ``summary.txt``
     - the report
   * - ``check/``
     - input validation and annotation reports
   * - ``snapshot/``
     - the tool's own extraction of the start (``CORNER.spef``), ``floors.tsv``, ``nearcrit.tsv``, ``victims.tsv``, ``windows.tsv``, ``start_figures.tsv``, ``sdc_objects.txt``, ``markers.txt``, ``held_vias.tsv``
   * - ``roundN/``
     - ``proposal.txt``, ``apply.log``, ``state.odb``, ``CORNER.spef``, ``slack.tsv``, ``failures.tsv``, ``backoutM/``
   * - ``roundN/backoutM/``
     - the pass's files as a round's, and ``rewire.tsv`` (``net outcome``) and the router's marker report ``route_markers.rpt`` when it rewired nets
   * - ``closing/``
     - the closing swap round
   * - ``result/``
     - ``result.odb``, ``result.def``, ``result.v``, ``CORNER.spef``

Every stage folder holds ``NAME.args``, ``NAME.log``, ``NAME.result`` and ``NAME.began`` of its process. Internal tables are tab-separated with a header line. ``floors.tsv`` has ``scene check endpoint start_slack_ps floor_ps``. ``nearcrit.tsv`` has ``scene check endpoint start_slack_ps held_to_ps``. ``victims.tsv`` has ``scene check endpoint net`` for each victim net of each near-critical endpoint, and ``victim_caps.tsv`` has ``net corner total_ff`` from the tool's extraction of the start. ``windows.tsv`` has ``net level gx gy``, one row for each gcell that a victim's start wire occupies (routing level, gcell column and row), before widening. ``slack.tsv`` has ``scene check endpoint slack_ps floor_ps``. ``failures.tsv`` has ``kind scene object value_ps limit_ps edits``, where kind is ``endpoint``, ``slew``, ``capacitance``, ``fanout``, ``marker`` or ``vias`` and edits lists the change-list instances in reach. For ``vias`` the scene column holds the cut layer, the object the net, and value and limit its cuts now and on the start wire. ``held_vias.tsv`` has ``net cut count``, one row for each signal net of the start with a cut on a held cut layer.

Report
------

``report.tsv`` has one row for each candidate. Each instance is a candidate once for each move that applies to it, and ends in exactly one outcome.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``instance``
     - instance name
   * - ``move``
     - ``swap``, ``resize``, ``remove``, or ``remove_hold`` for the removal of a hold cell by the rule of `Moves`_
   * - ``from``, ``to``
     - masters (``-`` for a removal's target)
   * - ``gain_nw``
     - typical-corner leakage saving
   * - ``cost_ps``
     - worst predicted slack loss over the scenes
   * - ``outcome``
     - ``committed``, ``backed_out``, ``reverted`` or ``left_alone``
   * - ``round``
     - round of the outcome
   * - ``detail``
     - the reason for ``left_alone``, or the endpoint and scene for ``backed_out``

The reasons for ``left_alone`` are the protected-object reasons above and these:

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - ``no_target``
     - no slower flavour or smaller drive exists with the same footprint or function
   * - ``no_slack``
     - the predicted cost exceeds the slack share on some path in some scene
   * - ``memory_guard``
     - the path to or from a single-view cell has no room above the memory guard
   * - ``macro_pin``
     - the removal would take a macro pin past its Liberty slew or capacitance limit at some corner
   * - ``electrical``
     - the edit would make a new slew, capacitance or fanout violation
   * - ``backed_out_twice``
     - the candidate was backed out in two rounds
   * - ``not_reached``
     - the driver's clock ran out before the candidate was tried
   * - ``superseded``
     - another move of the same instance was chosen over it, either proposed in its place or committed after it had been given up. It returns to the pool of every later round while no move of that instance is committed, so a run ends it with this reason only where another move was committed or no later round took its kind of move
   * - ``victim_net``
     - the instance has a pin on a victim net of a near-critical endpoint
   * - ``victim_window``
     - a net that the edit would reroute has start wire inside a victim's window
   * - ``victim_guides``
     - the global route gave a net of the edit guides inside a victim's window
   * - ``blocked_pin``
     - the edit's cell lies in the gcell of a pin that stopped detailed routing with DRT-1231 on a net inside a victim's window

``summary.txt`` gives the leakage by Vt flavour before and after, WNS, TNS and violation counts of every scene before and after, the counts of each outcome and reason, the nets that each back-out pass routed, restored and rerouted, the runtime and gate wait of each stage, and the wall time, total gate wait and gate-free time of the run against ``runtime_limit_min``.

Hold-cell table
~~~~~~~~~~~~~~~

``scripts/noise/hold_table.tcl`` reads a run's ``report.tsv`` and takes as hold cells exactly its ``remove_hold`` rows. It writes ``hold_cells.tsv`` (``instance master outcome round detail scene endpoint start_ps predicted_ps delivered_ps``) and ``summary.txt``. A hold cell that was not committed has one row, with the report's outcome and detail and ``-`` in the last five columns. A committed one has a row for each fast scene and each endpoint whose hold paths pass through it, with the endpoint's start slack, the start slack less the removal's predicted hold cost in that scene, and the delivered slack of the last committed state. The summary counts the removal candidates, the hold cells, and the hold cells by outcome, those left alone by reason.

On a dry run of a start the table is a census of its hold cells by what limits each one's removal, and ``left_alone not_reached`` then counts those that the first proposal would remove. The folder of the last committed state is needed only when the run committed a hold cell. The script stops with status 2 when the report has no removal candidate, when it names no hold cell, or when a committed hold cell has no predicted hold cost.

Budgets
-------

Runtime
~~~~~~~

The aim is one recovery with its reroutes in under 180 minutes on the core. The first budget priced a block of about 45,000 cells and 12 macros with 8 threads. The first full-size recovery (runs/core/recovery1, 32,048 cells and 12 macros, 12 threads) measured every stage but a back-out pass, and the run with the victim screen off (runs/core/backout), whose two rounds each failed after the reroute, measured the passes. Both ran on machines shared with other runs, and the second's times are gate-free.

.. list-table::
   :header-rows: 1

   * - stage
     - first budget (min)
     - recovery1 (min)
     - back-out run (min)
     - made of
   * - check and snapshot
     - 12
     - 5.1
     - 4.4
     - load, extract the start, time the scenes
   * - propose
     - 8
     - 13.4 and 13.1
     - 9.1 and 10.7
     - load, rank, confirm the edits in the session in batches
   * - ECO of a round
     - 35
     - 16.9 and 16.4
     - 7.3 and 7.3
     - apply and legalize, detailed routing, marker count, extraction
   * - DRT-1231 retry
     - 25
     - not seen
     - not seen
     - only when it happens
   * - verify
     - 6
     - 2.0
     - 1.5 and 1.3
     - load under the annotation rule, time every scene
   * - back-out pass
     - 30
     - not seen
     - 10.2, 8.3 and 8.1
     - the pass's ECO (8.2, 7.0 and 6.6), which routes over the whole block like a round's, and its verify (2.0, 1.3 and 1.5)
   * - closing round and finish
     - 15
     - 10.7
     - 9.1
     - confirm swaps in the session, time, write the outputs

A back-out pass costs about what the round's own ECO and verify cost, as the clock of `Driver and time box`_ assumes. The back-out run took 77.4 gate-free minutes for two rounds, three passes and the closing round. With its times, two rounds that each need two back-out passes take 4.4 + 2 × (10.7 + 7.3 + 1.5 + 2 × 10.2) + 9.1 = 93 minutes, and a DRT-1231 retry in each would add about 15 more.

Pricing only the reroutes leaves out the loads of the fresh processes, check and snapshot, the proposes, the closing round and the retry (DR-8). Doing the apply, the routing and the extraction in one process, and letting the clock gate the second round and each pass, closes the budget. ``summary.txt`` gives every stage's time.

Release runs
~~~~~~~~~~~~

A release target runs one block's whole chain from a clean checkout (freeze check, stock flow, judged start, recovery, replay, judged result, frozen and equivalence, hold-cell table, no-edit reroute of the result's nets with its judgement, DRC of start and result and their comparison), and must end inside six hours by itself. The three release runs of 005f336 ran side by side on one machine of 15 cores and 47 GB through one memory gate. The table gives each step's time less its wait at the gate (runs/core/release, runs/core_drop/release, runs/l2/release).

.. list-table::
   :header-rows: 1

   * - step (s)
     - core
     - drop
     - L2
   * - stock flow and start package
     - 3,870
     - 4,094
     - 1,792
   * - judge of the start
     - 544
     - 580
     - 130
   * - recovery
     - 2,566
     - 3,390
     - 1,261
   * - replay and same layout
     - 720
     - 537
     - 428
   * - judge of the result, frozen and equivalence, hold-cell table
     - 666
     - 753
     - 237
   * - no-edit reroute and its judgement
     - 1,501
     - 1,541
     - 577
   * - DRC of start and result, comparison
     - 1,229
     - 1,126
     - 863
   * - all, less the waits
     - 11,096 (185 min)
     - 12,021 (200 min)
     - 5,288 (88 min)
   * - all, wall
     - 197.7 min
     - 243.2 min
     - 157.2 min

Each chain as it ran is inside six hours, waits included. The flows shared the machine with each other for their first hour, and the core's took 3,870 s where it took 3,193 s alone at release 1.0. The recoveries took 43, 57 and 21 gate-free minutes. A recovery may take up to ``runtime_limit_min`` (180 minutes), and its replay repeats every committed ECO, about 8 minutes each on the core. A recovery of 180 minutes that commits two rounds and four back-out passes would bring the core's chain to about 185 - 43 + 180 + 48 - 12 = 358 minutes and the drop's to about 200 - 57 + 180 + 48 - 9 = 362 minutes. The bound therefore holds for the recoveries measured, and not for one that spends its whole clock. Waits come on top of either, and the gate added up to 43 minutes when three blocks ran at once.

Leakage
~~~~~~~

At the typical corner ASAP7 leakage falls about tenfold for each Vt step. BUFx2 leaks 13.6 nW in SLVT, 1.34 nW in LVT and 0.14 nW in RVT, so a step saves about 0.9 of the moved leakage. Let ``s`` be the SLVT share of the start's standard-cell leakage and ``l`` its LVT share. Moving a fraction ``f_s`` of the SLVT leakage and ``f_l`` of the LVT leakage one step up saves ``0.9 (f_s s + f_l l)`` of the total, and the bar needs 0.20. With swaps from SLVT alone:

``f_s = 0.20 / (0.9 s) = 0.222 / s``

.. list-table::
   :header-rows: 1

   * - SLVT share of start leakage ``s``
     - 1.0
     - 0.8
     - 0.6
     - 0.5
     - 0.4
     - 0.3
   * - SLVT leakage that must move one step ``f_s``
     - 0.22
     - 0.28
     - 0.37
     - 0.44
     - 0.56
     - 0.74

Below ``s`` = 0.22 swaps out of SLVT cannot reach the bar alone. LVT to RVT swaps help little per picosecond. At the slow corner, with 20 ps input slew and 5.76 fF load, BUFx2 rises in 29.3 ps in SLVT, 35.2 ps in LVT and 44.8 ps in RVT. An SLVT to LVT swap then returns 12.3 nW for 5.9 ps (2.1 nW/ps), and an LVT to RVT swap 1.2 nW for 9.6 ps (0.13 nW/ps), about sixteen times less. Removals save a cell's whole leakage and add to the swaps' share. With flops, clock buffers and hold buffers in LVT, the stock flow leaves about 16% of the cells in SLVT, and these may hold 60% of the leakage, so over a third of the SLVT leakage must move (DR-12). The start record of the core in ``runs/core/start`` gives its measured split by Vt and the slack histogram of each scene, and ``f_s`` follows from them by the formula above.

CI
~~

Each landing's CI aims at 20 minutes. The reduced core (about 5,000 cells, 2 macros) goes through the stock flow once (about 10 minutes), the tool runs on it once (about 4) and the judge once (about 3), 17 minutes in a chain. Rerunning that chain for each planted fault would cost 13 minutes for a fault in the flow settings and 6 for a fault in the tool, about 41 minutes for three faults and the base run (DR-9). Instead a fault in the tool is caught by the unit tests on ``tests/cases``, which take under 2 minutes together and well under one for the tests that catch one fault. A fault in the constraints or the flow settings is caught by static checks, sign-off's early constraint check (about a minute) and the checksums of the frozen settings (seconds). The unit tests and the fault checks need nothing from the stock flow, so they run beside it, and the landing stays at about 18 minutes. CI records its time at every landing.

Judging and bars
----------------

The start, every noise run and every result are judged alike, by tools in a fresh process, never by the tool's own figures. The SDC of each mode carries the 5% derates on cells and nets, early and late, that sign-off requires.

- ``signoff run signoff/BLOCK.toml --only timing,placement,routing,frozen,equiv`` judges one database. Sign-off empties its output folder ``build/signoff/NAME/`` at every run, so each judged database gets a name of its own through a ``-D`` variable in the configuration's name, and every output folder is kept. It gives slack for each mode and corner, the electrical limits, legal placement, router markers, the frozen logic check against the start, and equivalence with the start's netlist.
- The judge script, in a fresh ``sta`` process, reads sign-off's final netlist, its SPEF for each corner, the modes' SDC and the Liberty, and gives the figures that sign-off does not. It shares no code with the tool.

The judge script writes ``figures.tsv`` with the columns ``figure mode corner value unit`` (mode and corner ``-`` where they do not apply). The snapshot's ``start_figures.tsv`` uses the same figure names, so the two can be compared line by line.

Each scene also writes ``scenes/MODE.CORNER.endpoints.tsv`` with the columns ``check endpoint slack_ps``. It holds the worst slack of every endpoint that has a constrained path, for setup and for hold. An endpoint is named as the timer prints its pin (``inst/D``, or the name of a port) with the Verilog escapes dropped, which is also how the tool names it in ``floors.tsv`` and ``slack.tsv``. A scene fails unless its endpoints give its own WNS, TNS and violation count. From these tables the judge writes ``histogram.tsv`` (``mode corner check low_ps high_ps endpoints``). Its bins are 25 ps wide on multiples of 25 ps, from the bin that holds the worst slack up to 1000 ps, and one open bin above that has ``high_ps`` set to ``inf``. An endpoint table that is missing or empty fails the judgement.

.. list-table::
   :header-rows: 1

   * - figure
     - for each
   * - ``setup_wns``, ``setup_tns`` (ps), ``setup_violations``
     - mode and corner
   * - ``hold_wns``, ``hold_tns`` (ps), ``hold_violations``
     - mode and corner
   * - ``slew_violations``, ``capacitance_violations``, ``fanout_violations``
     - mode and corner
   * - ``leakage_nw``, and ``leakage_slvt_nw``, ``leakage_lvt_nw``, ``leakage_rvt_nw``, ``leakage_other_nw``
     - main mode at the typical corner, standard cells only, from Liberty (below)
   * - ``leakage_opensta_nw``
     - OpenSTA's ``report_power`` leakage of the standard cells, listed and not judged
   * - ``macro_leakage_nw``
     - main mode at the typical corner, macros only
   * - ``cell_area_um2``, ``cell_count``, and ``cells_slvt``, ``cells_lvt``, ``cells_rvt``, ``cells_other``
     - standard cells only
   * - ``macro_area_um2``, ``macro_count``
     - macros only

The judged leakage is the sum, over standard-cell instances, of each master's state-independent ``leakage_power`` group (the one with no ``when`` attribute) in the typical Liberty, in nW. OpenSTA's figure is listed beside it but not judged. OpenSTA evaluates ASAP7's leakage conditions, which name the output pin, as if the output were independent of the inputs, and reads about half, and it gives logic that no port reaches a duty of zero. The tool ranks its gains by the same Liberty figure. A master with no state-independent group, or a Liberty that cannot be read, fails the judgement.

The judge also writes ``electrical.tsv`` (``kind mode corner pin``), one row for each pin that violates a slew, capacitance or fanout limit, in every mode and corner. The electrical bars compare these sets pin by pin. A result pin that the start's table lacks fails its bar, whatever the counts.

Noise is measured before the tool is tuned. We reroute and re-extract the start with no edit at least twice, once on the nets that a dry proposal would reroute and once on a random sample of as many signal nets off the clock network, drawn with a recorded seed. Each run is judged. The spread of an endpoint is the largest difference of its slack from the start over those runs, in the tool's timing and in the judge's. From these runs, recorded in ``runs/core/noise``, we fix the following:

- ``setup_noise_ps`` and ``hold_noise_ps`` are the worst endpoint spread of each check in the tool's timing, rounded up to a picosecond.
- ``setup_guard_ps`` and ``hold_guard_ps`` are at least the worst endpoint spread plus the largest difference between the tool's slack and the judge's for one endpoint of the start.
- ``setup_coupling_ps`` and ``hold_coupling_ps`` are the worst spread of each check, over the slow and fast scenes of every mode in the tool's timing, of the endpoints that no rerouted net reaches, rounded up to a picosecond. An endpoint is reached in a run when a net of that run's lists lies on one of its data paths of that check whose start slack is within ``setup_noise_ps`` or ``hold_noise_ps`` of its worst, and the paths are searched as the victim paths are (see `Near-critical endpoints`_). ``scripts/noise/coupling.tcl`` measures it on the start with each run's slack table and net lists, and writes ``coupling.tsv`` (``run scene check endpoint start_slack_ps slack_ps move_ps reached``, a row for every endpoint and check that moved by 0.001 ps or more, where ``move_ps`` is the start slack less the run's, so a loss is positive, and ``reached`` is 1 or 0) and ``coupling_setting.tsv`` with the counts, the worst moves and the two settings. A search that meets the cap of 1000 paths counts as reached. A net list, slack table or floors table that is missing or cannot be read, a listed net that the start lacks, and more than 1% of a scene's endpoints that one table lacks stop the script.
- ``hold_judge_difference_ps`` is the largest amount by which the tool's fast hold slack of one endpoint of the start exceeds the judge's, over the fast scenes of every mode, rounded up to 0.1 ps (0 when the judge never reads lower). ``spread.tcl`` gives it as the ``tool_judge_difference`` rows of hold in the fast scenes. On the core it is 2.5 ps (runs/core/noise).
- The band of each judged figure is its largest difference from the start over the runs, in the direction that worsens it. A run that improves a figure gives it no band. ``spread.tcl`` writes the bands to ``bands.tsv`` (``figure mode corner band unit``), which is frozen with its checksum in ``bands.sha256`` beside it.

One band table serves the tool (``bands_table``), the judge and CI. The comparison of a result takes ``-bands`` and ``-frozen`` and refuses a table whose checksum is not the frozen one, or that lacks a banded bar.

``scripts/noise/spread.tcl`` derives these settings from the judge folders of the start and the runs, the tool's ``floors.tsv`` of the start and the tool's ``slack.tsv`` of each run. The judge's spread is taken over every judged scene, and a guard covers the larger of the two spreads. The guards are rounded up to a picosecond. The table names the endpoint, scene and run behind each figure. Endpoints are matched by name, and the tool's scene ``func_slow`` is the judge's mode ``func`` at the ``slow`` corner. An endpoint that one side lacks, or that the tool could not time, is counted. If more than 1% of the endpoints of one scene and check fail to match, the script stops, because a naming mismatch would otherwise read as no spread.

Neither the guards nor the bands are changed after tuning starts. After a recovery, a no-edit reroute of the result's own nets (every net of its ``route`` and ``route_retry`` lines) is judged as a check on the bands. A figure that it moves beyond its band means the band was too narrow, and that is recorded as a failure.

The start and every result are also streamed to GDS by the flow's own GDS step, and the kit's KLayout deck is run on every 10 um window of the die (``make drc``). The deck and the router disagree on some wire rules, so a stock block breaks them in thousands of places, and any reroute moves those markers whether or not it carries an edit. The rules are therefore split by sign-off's list of rules that stock blocks break (``STOCK`` in the installed sign-off's ASAP7 module), never by what one start happens to break. The scripts read that list from sign-off at every run and keep no copy of it. A list that is missing, empty or unreadable stops them.

- A rule that is not on the list is judged by place. The result fails on any marker of it that has no marker of the same rule on the same box in the start.
- A stock rule is judged by count. The result's count of it may exceed the start's by at most the rule's band. A count under the start's less the band passes, and the comparison names it.

The bands come from at least three no-edit reroutes of the start, routed in as many passes as a recovery, and each streamed and swept like a result. The band of a stock rule is the largest move of its count from the start's over those reroutes, in either direction. Every stock rule gets a row, so a rule that no sweep breaks has a band of 0. ``scripts/gds/bands.tcl`` refuses fewer than three reroutes and writes ``drc_bands.tsv`` (``rule start low high band``, where low and high are the lowest and highest count of the reroutes) with its checksum in ``drc_bands.sha256`` beside it. The table is frozen with the timing bands and is not changed after tuning starts.

``scripts/gds/compare.tcl`` takes the table and its checksum file. It stops when the checksum does not match, when a stock rule has no row, when a row names a rule that is not on the list, and when a row's start count differs from the start's sweep, because a band belongs to the start that its reroutes were made from. In the windows that sign-off's drc check drew in both runs, the rules that are not on the list are judged by place as well, and the result fails if that check fails on it and passed on the start. Sign-off's drc check first holds the GDS to the database, every cell at its place and every wire, via and pin, in its items ``gds/wires`` and ``gds/cells``. Both items must be in the report of each run and pass there, else the comparison fails, since a stream that lost shapes would also lose markers. The comparison writes ``drc_compare.tsv`` (``scope rule judged start result new band low high verdict``), with a row for every stock rule on the die, for every other rule that has a marker in either run, and for each of the two stream items (judged ``stream``, with its status on each run).

The bars, measured on the whole block after extraction, against the judged start:

.. list-table::
   :header-rows: 1

   * - bar
     - scene
     - pass
   * - standard-cell leakage
     - typical
     - at most 0.80 of the start
   * - hold violations and hold TNS
     - fast, each mode
     - no more violations than the start plus its band, TNS no worse than the start by more than its band
   * - setup WNS and TNS
     - slow, each mode
     - no worse than the start by more than the band
   * - slew, capacitance, fanout
     - every corner
     - no new violation
   * - standard-cell area
     -
     - no larger than the start
   * - placement
     -
     - legal
   * - routing
     -
     - every net routed with no open or short, and no new router marker
   * - DRC
     - whole die
     - no marker of a non-stock rule at a new place, every stock rule's count within its band of the start's
   * - logic
     -
     - the frozen logic check passes and the netlist is proved equal to the start's
   * - runtime
     - core
     - one recovery with its reroutes in under 180 minutes

Input errors
------------

Bad or unsupported input gives one clear error, names the input, and leaves the design untouched. The start database is only ever read, and on bad input the run folder holds nothing but ``error.txt`` and ``run.log``. The exit status is 1.

.. list-table::
   :header-rows: 1

   * - input
     - error
   * - configuration
     - unknown key, missing required key, a command other than ``set`` or a variable other than ``$env(NAME)``
   * - ``-out``
     - the folder exists and is not empty
   * - any named file
     - missing or unreadable
   * - netlist
     - an instance, master or pin connection that differs from the database's
   * - database
     - a signal net with two or more pins and no wires
   * - ``liberty`` or ``spef``
     - a corner role (slow, typical, fast) missing, or a master of the database outside ``fill_cells`` and ``tap_cells`` without a model at some corner
   * - ``modes``
     - no mode, two modes with one name, an SDC that the timer does not read, or an object in an SDC that matches nothing
   * - ``vt_pattern``, ``vt_order``
     - a pattern that no master matches, or a flavour in the names that the order does not list
   * - supplied SPEF
     - an unannotated or partially annotated driver, nets or pins that differ from the database's
   * - supplied SPEF against the tool's own extraction
     - a net whose total capacitance or resistance differs by more than ``spef_match_pct`` (a SPEF of another route)
   * - ``-nets`` of a noise run
     - a net that does not exist, or a file with no net
   * - ``-changes`` of replay
     - a line that does not parse, or a start checksum that differs from the database's

Replay checks a line's condition only when the lines before it have been applied. A condition that fails there stops replay with no database written. The list does not fit the start, so this is an input error (exit status 1) like the others in the table.

Test blocks
-----------

The tool knows no block by name. The core, its reduced configuration for CI and, later, the L2 slice each have RTL, a smoke bench, one SDC for each mode, a flow configuration and a frozen start, described in ``doc/core.rst``. Either reset of the core clears both sides of every FIFO between its clock domains through a synchronized handshake, and that document gives the rule and its bench runs.
