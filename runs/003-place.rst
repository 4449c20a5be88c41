Run 003: placement of the one-solver design
===========================================

``make place`` and ``make early`` on commit 83bd9ef (RTL of 74c1d95,
``SOLVERS`` = 1). Timing is at placement with estimated parasitics and ideal
clocks, both corners loaded, 5% derate on cells and nets and 10% on the SRAMs
(whose timing views are typical only, so the figures are estimates).

.. image:: 003-place.png

The picture shows the standard cells coloured by unit (banks 0 to 3 in
blues and greens, classifier red, solver orange, list store purple, AXI
block brown at the north edge; cells that lost their names in synthesis
grey) and the 14 SRAMs in dark grey in their two columns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS ps
     - Slow TNS ps
     - Fast hold ps
   * - Synthesis
     - 52,606
     - 7,024
     -
     -
     -
   * - Floorplan, scan flops swapped in
     - 56,007
     - 8,197
     -
     -
     -
   * - Global placement, before repair
     - 58,499
     -
     - -255.2
     - -12,986
     - -12.4
   * - Detailed placement, after repair
     - 58,500
     - 8,552
     - +13.9
     - 0
     - -12.1

Lines from the reports::

  pass utilization 50.98% (target 51% +-1), placed 53.84%
  pass core 73.55 x 367.74 um, height to width 5.00 (target 5.0)
  pass macros: 7 west mirrored, 7 east as drawn, narrowest spine 23.58 um
  pass pins: 182 west, 66 east, 133 north
  pass scan: 8 chains of 1399/1400/1400/1400/1400/1400/1400/1400 flops
  vt_SL 8851 15.1%

  unit                               slack_ps  endpoint
  u_bank0                                13.9  u_bank0.result_stored[59]$_DFF_P_/D
  u_bank3                                14.8  u_bank3.result_stored[24]$_DFF_P_/D
  top                                    49.0  sol_data[0]
  u_classifier                          105.5  u_classifier.stage_cause_rows$_DFF_P_/D
  gen_solver[0].u_solver                134.0  gen_solver[0].u_solver.u_matcher.gen_tree[0].any[58]$_DFF_P_/D

The worst paths are the counter banks' classification stage (capture
registers to ``result_stored``, the 64-bit uncovered count and the must-repair
compare), with 14 ps to spare. The matcher's select loop has 134 ps.
``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in both modes.

Not run: clock tree, hold repair, routing, the power grid's drop, and every
check that needs the routed database (listed in ``signoff/pending``).
