Run 007: first clock tree, stopped in hold repair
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

Hold repair then ran past 5,400 inserted buffers with hold TNS still at
-9.6 ns, and the worst endpoints were scan inputs (``SI``) of neighbouring
flip-flops, for example ``u_bank3.rows_left[2]$_DFFE_PP_/SI``. The flow's own
constraints free ``scan_en``, so every scan link, a direct ``QN`` to ``SI``
connection between flip-flops stitched by location, is held to the hold
check under the tree's local skew. The run was stopped because it was not
converging within the session. The stages after it (global route, detailed
route, final database and GDS) are written but have not run.

Next: give each scan link a hold margin where it is built (a delay cell in
the link when the two flip-flops sit on different tree leaves), so hold repair
is left with the functional paths, then judge global route.

Not run: hold repair to the end, routing, antennas, GDS, the whole sign-off
run.
