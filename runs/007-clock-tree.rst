Run 007: first clock tree and global route
=================================================

``flow/scripts/clock_tree.tcl`` on the placed database of run 005 (commit
ed3ac73). The stage takes the SRAM clock pins off before the tree, runs
``clk`` and ``axi_clk`` as trunks from the north edge down the spine to a tap
at mid-height, builds the register tree from the tap, adds delay cells on
gated branches that arrive early, delays the ``axi_clk`` tap until the two
clocks' mean arrivals meet, and then hangs each SRAM on the register tree
about 50 ps ahead of the registers that drive its inputs (DR-11). Lines from
the log::

  clock_tree: free registers at 655.3 ps, 103 delay cells on gate clocks, 1 branches more than 30 ps late
  clock_tree: axi_clk tap delayed by 8 cells, gap -7.7 ps
  clock_tree: 353 ungated tree buffers
  clock_tree: u_bank0.u_column_ram.u_macro   registers  646.9 sram  609.4 lead  37.5 delay_cells 0
  clock_tree: u_bank1.u_row_ram.u_macro      registers  648.7 sram  587.6 lead  61.2 delay_cells 3
  report_stage 4_cts_tree: cells 61198
  wns_slow_ps -88.3
  tns_slow_ps -6613.6
  hold_slow_ps -80.7
  hold_fast_ps -71.4
  [INFO RSZ-0046] Found 6567 endpoints with hold violations.

The 14 SRAMs are clocked 31 to 61 ps ahead of their input registers. The
insertion delay of the free-running registers is about 655 ps at the slow
corner.

Hold repair ran past 5,400 inserted buffers with hold TNS still at -9.6 ns,
and the worst endpoints were scan inputs (``SI``) of neighbouring
flip-flops, for example ``u_bank3.rows_left[2]$_DFFE_PP_/SI``. The flow's own
constraints free ``scan_en``, so every scan link, a direct ``QN`` to ``SI``
connection between flip-flops stitched by location, is held to the hold
check under the tree's local skew. That run was stopped. The stage now caps
hold repair at 6% of the cells in buffers, which is a time limit and not a
fix, and the capped run gave the figures below.

.. list-table:: Capped run
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 4_cts, tree before repair
     - 61,198
     - 9,029
     - -88.3 / -6,614
     - -80.7 / -71.4
   * - 4_cts, after repair
     - 64,871
     - 9,297
     - +11.6 / 0
     - -38.8 / -51.9
   * - global route, before its repair
     - 64,871
     - 9,297
     - -115.3 / -4,769
     - -43.2 / -61.1

Insertion delay of ``clk`` is 651 ps on average at the slow corner, from 579
to 703 ps (124 ps of spread), and 341 ps at the fast corner (76 ps of spread).
``axi_clk`` arrives 11.0 ps after ``clk`` at the slow corner and 17.6 ps at
the fast corner. The tree holds 100 delay buffers of the tree builder, 103
delay cells on clock-gate clock pins, 8 at the ``axi_clk`` tap and 11 on SRAM
clock pins. Hold repair added 3,673 buffers, 544 of them on SRAM inputs, and
stopped with ``RSZ-0064 Unable to repair all hold checks`` and ``RSZ-0060 Max
buffer count reached``. SLVT is 13.8% of the cells.

The cause of the hold misses is the spread of the ``clk`` tree: gated
branches that arrive late leave their scan neighbours on earlier branches
with negative hold. The gated-branch delay cells only narrow it. Moving late
clock gates up the tree is the next fix.

Global route finished its first pass with no overflow on any layer, 27.7% of
the capacity used (M3 53.6%, M2 38.5%), 595,125 um of wire, in about 1.6
minutes. With its estimated parasitics the worst setup paths are in
``u_bank0`` (-115 ps) and ``u_bank3`` (-52 ps) at ``result_stored``. The
stage was stopped in its repair step, so no ``5_1_grt.odb`` was written.
Timing after global route is not nearly met, so detailed routing has not
been started.

Not run: the global-route repair to the end, detailed routing, antennas, fill,
GDS, the final netlist and the whole sign-off run.
