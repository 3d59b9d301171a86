Known issues
============

What is not built or not met yet, with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - reason
   * - Tool, test blocks, sign-off configuration and judge script
     - Being written. Nothing has run end to end yet, so no bar has been judged.
   * - Start of the full-size core not frozen
     - The core has not been through the stock flow at full size. Its leakage split by Vt and its slack histograms are not recorded, so the share of SLVT leakage that must move (specification, Budgets) is not known for it.
   * - Noise runs on the core
     - They need the frozen start. Until they are judged, the guards, ``setup_noise_ps``, ``hold_noise_ps`` and the bars' bands in the configuration examples are starting values, not measurements.
   * - Frozen bands inside the tool
     - Acceptance after a reroute checks each scene's WNS, TNS and violation counts against the bars' frozen bands, but no configuration key carries the bands to the tool yet.
   * - Dry proposal for the first noise run
     - The first noise run needs the nets that a dry proposal would reroute, and no command writes that list yet.
   * - Time box settings
     - The derivation in the specification (Driver and time box) gives ``round_budget_min`` of 90 and a back-out pass budget of 70 minutes. The Configuration example still shows 65, and the pass budget is not a configuration key.
   * - Runtime of 180 minutes on the core
     - Not measured. The stage budgets are estimates until the full-size recovery reports each stage's time.
   * - Replay of a full-size recovery
     - Not run. The replay unit tests cover conditions and equality on small cases only.
   * - CI fault table
     - Not drawn yet, so no planted fault has been shown to be caught, and the CI time is not measured.
   * - L2 slice
     - Second release. Not started.
   * - Core after a netlist drop
     - Second release. Not started.
