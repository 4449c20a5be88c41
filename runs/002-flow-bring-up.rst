Run 002: flow bring-up on the two-solver netlist
================================================

The project's own stages (floorplan, scan swap, macros, pins, power grid,
taps, global placement, scan stitch, detailed placement with repair) were
first run on the full RTL with two solvers. The runs decided three things.

Scan enable tree
  The resizer's fanout repair strung the scan enable's loads (about 13,600
  scan flip-flops, clock gates and SRAM chip-enable gates) into a buffer chain
  about 100 stages deep, 4.3 ns long. ``flow/scripts/fanout_tree.tcl`` now
  builds a three-level tree by location before repair. In the one-solver run
  it has 1,092 buffers.

Global placement without timing
  Timing-driven global placement took 15 minutes at 65,000 cells, past the
  time that CI allows for the whole flow. Global placement is therefore
  wirelength-driven, and repair after detailed placement closes setup.

Output reset gating
  Gating ``mrf_*`` and ``sol_*`` after their last flip-flop with the core's
  synchronized reset makes the synchronizer the start of every such port
  path. Its flip-flops are placed at the centre of the spine, which leaves
  ``sol_data[0]`` 49 ps of slack in run 003.

.. list-table:: Two solvers, RTL of commit 2872a6d
   :header-rows: 1

   * - Stage
     - Cells
     - Standard-cell area um2
     - Slow WNS ps
     - Slow TNS ps
     - Fast hold ps
   * - Detailed placement
     - 71,608
     - 10,616
     - +13.9
     - 0
     - -12.2

Hold is repaired after the clock tree, so the fast-corner hold figure before
it is expected to be negative. Nothing in this run was routed.
