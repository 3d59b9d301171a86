anahuac-pwr user guide
======================

anahuac-pwr takes a block that the stock flow has routed and closed, and gives back the same block with less standard-cell leakage and the same sign-off timing. It runs from the checkout as ``bin/anahuac-pwr`` and needs ``tclsh`` and ``openroad`` on the path. The rules behind each step are in the anahuac-pwr specification.

Configuration
-------------

A recovery is described by one Tcl file of ``set`` lines. Only ``set`` and ``$env(NAME)`` work in it, and paths are relative to the directory that the tool is run from. Every key is listed in the specification (Configuration). This is the core's, with the Liberty lists cut short:

.. code-block:: tcl

   set database build/start/core/start.odb
   set netlist  build/start/core/start.v
   set modes    {func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc}

   set liberty "
     slow {
       $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
       $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
       $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
       $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
       $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib
     }
     typical {...}
     fast {...}
   "
   set spef {slow build/start/core/slow.spef typical build/start/core/typical.spef fast build/start/core/fast.spef}
   set rcx_rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

   set vt_pattern {^(.+)_ASAP7_75t_(SL|L|R)$}
   set vt_order {SL L R}
   set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
   set dont_touch {}
   set fill_cells {
     FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
     DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
   }
   set tap_cells {TAPCELL_ASAP7_75t_L}

   set min_routing_layer M2
   set max_routing_layer M7
   set min_clock_routing_layer M4
   set global_route_adjustment 0.25

   set setup_guard_ps 10
   set hold_guard_ps 5
   set reroute_reserve_ps 5
   set setup_noise_ps 4
   set hold_noise_ps 3
   set memory_guard_ps 10
   set spef_match_pct 5

   set max_reroute_rounds 2
   set max_backout_passes 2
   set runtime_limit_min 180
   set round_budget_min 90
   set stage_timeout_min 60
   set threads 8

Each corner lists every cell family (AO, INVBUF, OA, SEQ, SIMPLE) in each of the three flavours, at SS, TT or FF, and every macro's Liberty. The guards and the noise spread are not free choices. They come from the block's noise runs (see below), and they are fixed before the tool is tuned.

Running
-------

We check the inputs first, because it takes a few minutes and writes nothing but its report:

.. code-block:: sh

   bin/anahuac-pwr check   -config core.tcl -out build/pwr/core_check
   bin/anahuac-pwr recover -config core.tcl -out build/pwr/core_run1

``-out`` must be a new or empty folder. The exit status is 0 when the command did its job, 1 on bad input and 2 when a stage failed. On bad input the folder holds only ``error.txt`` and ``run.log``, and ``error.txt`` names the input and what is wrong with it. After a stage failure the outputs are still written, from the last round that came out clean, and ``summary.txt`` says which stage failed.

``run.log`` has one line a stage with its time, so ``tail -f`` on it shows where a recovery is. On the core a recovery is budgeted at a little over two hours, and never starts work that would take it past ``runtime_limit_min``.

The run folder
--------------

.. list-table::
   :header-rows: 1

   * - path
     - what to look at
   * - ``result/``
     - the edited database, with DEF, Verilog and the SPEF for each corner
   * - ``changes.txt``
     - the change list, for replay
   * - ``summary.txt``
     - leakage by flavour, the figures of every scene before and after, outcome counts, stage times
   * - ``report.tsv``
     - one row for each candidate
   * - ``roundN/``
     - the proposal, the rerouted state, its slack table and its failures, and each back-out pass
   * - ``snapshot/``
     - the tool's own extraction of the start, its floors and its figures

Reading the report
------------------

``summary.txt`` comes first. It shows whether the leakage fell by the 20% that the bar asks for, and how every scene's WNS, TNS and violation counts moved. Note that these are the tool's own figures. Only the judge's figures count against the bars.

``report.tsv`` has the columns ``instance move from to gain_nw cost_ps outcome round detail``. Every candidate ends in one outcome, and ``detail`` gives the reason for one that was left alone, or the endpoint and scene that backed it out. To see why candidates were left alone:

.. code-block:: sh

   awk -F'\t' 'NR > 1 && $7 == "left_alone" {print $9}' report.tsv | sort | uniq -c | sort -rn

A long ``no_slack`` list with much gain is normal on a block whose SLVT cells sit on critical paths. Many ``backed_out`` rows that name one endpoint point to noise or to a misprediction on that endpoint's paths, and the round's ``failures.tsv`` shows the slack that was measured there. A ``reverted`` round has its state and failures kept in its folder.

Noise runs
----------

Before the tool is tuned on a block, we measure how much a reroute with no edit moves the timing. The noise run reroutes and re-extracts the nets listed in a file, one net name a line, and edits nothing:

.. code-block:: sh

   bin/anahuac-pwr recover -config core.tcl -no_edits -nets build/pwr/dry_nets.txt -out build/pwr/core_noise1
   bin/anahuac-pwr recover -config core.tcl -no_edits -nets build/pwr/random_nets.txt -out build/pwr/core_noise2

The first list holds the nets that a dry proposal on the start would reroute, and the second a random sample of as many signal nets off the clock network, with the seed recorded. A dry run writes the first, and scripts/noise/sample_nets.tcl draws the second:

.. code-block:: sh

   bin/anahuac-pwr recover -config core.tcl -dry_run -out build/pwr/core_dry
   cp build/pwr/core_dry/nets.txt build/pwr/dry_nets.txt
   ODB=build/start/core/start.odb COUNT=$(wc -l < build/pwr/dry_nets.txt) SEED=29 OUT=build/pwr/random_nets.txt \
       openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl

Once both runs and the start are judged, ``make spread`` (scripts/noise/spread.tcl) gives the noise allowances and the lowest guards, and ``make compare`` with every run's figures table in ``NOISE`` gives the bands. Each run's ``result/`` is judged like any result. The guards, ``setup_noise_ps``, ``hold_noise_ps`` and the bars' bands then follow as the specification (Judging and bars) derives them, and they go into the block's record under ``runs/``. After a recovery, the nets of the result's ``route`` and ``route_retry`` lines make a third list, whose noise run checks the bands.

Judging
-------

A result is judged by sign-off and the judge script in fresh processes, never by the tool. Each database gets its own sign-off name through a ``-D`` variable, because sign-off empties its output folder at every run:

.. code-block:: sh

   signoff run signoff/core.toml -D state=run1 --only timing,placement,routing,frozen,equiv

The judge script then reads that run's netlist and SPEF and writes the leakage, TNS, violation counts and area that sign-off does not give.

Full-size runs
--------------

The full-size runs on the core are make targets, run outside CI: ``make judge-start-core`` judges the frozen start, ``make noise-core`` makes and judges the noise runs, ``make recover-core`` runs and judges a recovery, and ``make replay-core`` replays its change list and compares the result. ``make release-core`` runs them all from a clean checkout.

Replay
------

Replay applies a change list to a fresh copy of the start:

.. code-block:: sh

   bin/anahuac-pwr replay -config core.tcl -changes build/pwr/core_run1/changes.txt -out build/pwr/core_replay1

It first parses the whole list and checks the start's checksum, then applies the lines in order. At the first line whose condition does not hold it stops and writes no database, and ``error.txt`` names the line. A replay of a recovery's own list gives the same netlist, placement and wires as the recovery.
