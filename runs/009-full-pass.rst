Run 009: first full pass of the base revision, RTL to GDS and sign-off
========================================================================

The RTL of e9a09dd (the second review's changes, DR-15 to DR-19) through
every stage of the flow of 1241928, and then the whole ``signoff run``. The
functional and shift constraints changed in 22d2ec3 while the run was at
detailed routing: they bound the reset ports by ``set_max_delay`` where the
placement and clock tree stages had an input delay of zero. That changes no
path that the flow repairs, and the sign-off run read the constraints of
22d2ec3.

Size
----

Synthesis gave 46,066 cells with the 14 SRAMs (52,816 in run 005), because the cluster and
singles write queues became one-entry write registers and took 2,252
flip-flops with them. The floorplan, sized from the scan-inserted cell area
at 51%, shrank to match::

  floorplan: cells 6955.9 um2, macros 11164.0 um2, core 70.47 x 352.08 um, utilization 50.97%
  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 74.790 356.400 ) um
  scan_stitch: 8947 flops in 8 chains of 1118/1118/1119/1118/1118/1119/1118/1119, 1 lockup latches
  check_floorplan: pass macros: 7 west mirrored, 7 east as drawn, narrowest spine 20.50 um

The spine between the two macro columns narrowed from 23.6 to 20.5 um.

Clock tree
----------

The stage sized 163 clock gates with more than 16 registers from ICGx1 to
ICGx4, which took the free-running registers' insertion delay from 655 ps
(run 007) to 566 ps at the slow corner. Hold repair used the kit's HB delay
cells and stopped at 6.5% of the cells::

  clock_tree: 163 clock gates sized to x4
  clock_tree: free registers at 565.6 ps, 143 delay cells on gate clocks, 0 branches more than 30 ps late
  tree clk slow registers 8917 insertion_min 487.2 insertion_mean 565.3 insertion_max 662.6 skew 175.4
  tree clk_to_axi_clk slow mean_skew -13.2
  hold buffers 2986, on sram inputs 24

Twelve of the 14 SRAMs are clocked 35 to 60 ps ahead of their input
registers; two list macros got 22 ps and one cluster macro none, since no
earlier tree net lay within reach. Only 24 hold buffers went on SRAM inputs,
against 544 in run 007.

The hold repair of the first attempt at this stage ran past 3,800 buffers
while its worst endpoint stayed at -43.8 ps
(``u_list_store.read_macro1[4]$_SDFF_PN0_/SI``, a scan input on a net that
also feeds logic), and was stopped. The cap then kept the stage to about
half an hour.

Global route
------------

No overflow after 17 extra iterations (M3 at 58%, M2 at 40%). Setup after
the first pass was -208.1 ps in bank 0, the bank farthest from the
classifier, on the classification path that the placement estimate had put
at +31.5 ps. Repair took it to +1.7 ps, and hold repair with the delay-cell
mending after it left +3.9 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 3_place (ideal clocks)
     - 53,958
     - 7,626
     - +43.5 / 0
     - +12.7 / -15.7
   * - 4_cts, tree before repair
     - 56,044
     - 8,005
     - -35.2 / -132
     - -100.6 / -95.1
   * - 4_cts, after repair
     - 59,030
     - 8,308
     - +31.5 / 0
     - +11.4 / +3.4
   * - 5_1_grt, first pass
     - 59,030
     - 8,308
     - -208.1 / -6,214
     - -41.9 / -51.1
   * - 5_1_grt, after repair
     - 59,961
     - 8,414
     - +1.7 / 0
     - +12.3 / +3.9
   * - 5_2_route, routed and extracted
     - 59,961
     - 8,414
     - -12.2 / -45
     - +2.1 / -25.7
   * - 5_3_eco, after the ECO stage
     - 60,125
     - 8,431
     - -5.8 / -12
     - +7.1 / +2.0

Detailed routing
----------------

Detailed routing converged with no violation and no antenna net in 37
minutes::

  Completing 100% with 12499 violations.
  Completing 100% with 2410 violations.
  ...
  Completing 100% with 0 violations.
  [INFO DRT-0267] cpu time = 04:32:42, elapsed time = 00:37:01, memory = 9503.63 (MB), peak = 10774.45 (MB)

Extracted, setup was -12.2 ps and hold -25.7 ps at the fast corner.

ECO stage
---------

``flow/scripts/eco.tcl`` read the routed database with its SPEF at both
corners. Hold repair inserted 112 buffers and left +2.0 ps. Setup repair then
stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_58992_/Y' and net '_27107_' at grid (48165, 255645): found route to 1 pins, expected 10
  eco: setup repair stopped: RSZ-0074
  eco: 549 cells added, resized or moved, 1120 nets routed again

The stage now reports that error and goes on (32a3cf9). The incremental
route converged with no violation, and setup was left at -5.8 ps on four
endpoints. The stage was run from its script directly, not by make, because
the constraint change of 22d2ec3 had changed the stamps of every stage.

Sign-off
--------

The whole ``signoff run signoff/derbylite_ra.toml -j 14 --record`` on
``6_final.odb`` and ``6_final.gds``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - passed (23)
     - lock, design, bench, coverage, mutants (27 of 30, 20 of 20), gatesim,
       size, equiv, rtl, placement, macros, grid, routing, drc, lvs, power
       (97.0 mW, 89.9 of it the SRAMs' Liberty power and the 4 mW added to
       each), ir (0.46%, 3.2 mV), corners, parasitics, constrained, sdc,
       exceptions, goals
   * - slack, open
     - ``setup/func/SS: -0.005818 ns``, 4 of 19,634 endpoints, from
       ``u_classifier.bank_select3[1]`` to ``u_bank1.u_column_ram.u_macro/wd_in[248]``.
       Hold passes at SS, TT and FF (+2.0 ps).
   * - clocks, failed
     - ``slew/func/TT: 306.41 ps (at most 60), u_bank0.write_row_data[10]$_DFF_P_/CLK; 13 of 8952 pins over``
   * - electrical, failed
     - ``slew/func/SS: 2 pins over; worst _62435_/A 0.3594 ns (at most 0.32)``
   * - structure, failed
     - 35 constant outputs and 31 unread inputs not listed under ``[[allow]]``:
       bit 0 of the AXI responses, bits 63:31 of the solution word, the two
       low address bits, and the write data bits and byte lanes that no
       register uses. Listed with their reasons after the run.
   * - crossings, failed
     - 243 crossings between ``axi_clk`` and ``clk`` with no entry. The
       configuration now states that the two clocks keep a fixed phase
       (``related_clocks``).

``signoff run --only structure,crossings --out build/signoff/fix`` on the
same layout with the amended configuration then passed both checks. The run
wrote ``runs/signoff.csv`` (``--record``). The SRAMs' power and all timing
through them rest on typical-only views, so power, IR drop and those paths
are estimates.

The project's own scripts on the final layout all passed: the scan shift of
every chain in the final netlist (``scan shift: 8 passed, 0 failed``, and the
run with ``scan_en`` low failed as it must), the floorplan check
(utilization 50.97% at the floorplan and 61.78% routed, without fill), and
the four-state run (``four-state: 300 passed, 0 failed``, and 0 of 300
without resets).
