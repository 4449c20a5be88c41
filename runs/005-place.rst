Run 005: placement after the four-state changes
===============================================

Commit ed3ac73 reset the AXI responses and read data, which a four-state
simulation showed unknown until the first transfer (``bresp xx`` in the run
without resets), and rewrote two expressions that Icarus cannot read (a struct
assignment pattern in the classifier and an indexed write inside a loop in the
list store). The bench and mutants gave the same results as in run 004, and
``make four-state`` reads ``four-state: 300 passed, 0 failed``. The same run
with ``+skip_reset`` reads ``four-state: 0 passed, 300 failed``, as it must.
The flow was rerun from synthesis.

.. image:: 005-place.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS ps
     - Slow TNS ps
     - Fast hold ps
   * - Synthesis
     - 52,816
     -
     -
     -
     -
   * - Floorplan
     - 56,220
     - 8,120
     -
     -
     -
   * - Detailed placement
     - 58,680
     - 8,572
     - +20.2
     - 0
     - -12.1

Lines from the reports::

  floorplan: cells 8119.6 um2, macros 11164.0 um2, core 73.60 x 368.01 um, utilization 51.00%
  pass SLVT share 15.3% of 55262 cells (limit 32%)
  FAIL SLVT share 100.0% of 55262 cells (limit 32%)     (the spoiled case)

  unit                               slack_ps  endpoint
  gen_solver[0].u_solver                 20.2  gen_solver[0].u_solver.u_matcher.gen_tree[0].any[7]$_DFF_P_/D
  u_bank3                                20.4  u_bank3.result_stored[31]$_DFF_P_/D
  u_bank0                                29.6  u_bank0.result_stored[62]$_DFF_P_/D
  top                                    78.5  sol_data[30]

The matcher's select loop and the banks' classification stage remain the
worst paths, about 20 ps above the period. The die is now 77.92 by 372.33 um.
Nothing after detailed placement is part of this run.
