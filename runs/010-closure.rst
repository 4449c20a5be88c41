Run 010: closure of the base revision
=====================================

The RTL of e9a09dd, frozen, through every stage of the flow again, with the
causes of run 009's misses fixed where they arose. Each stage was started by
``make`` from committed files, and a stage whose inputs changed was run again
from its saved database. The flow and configuration files that the last
stages read are those of cda9bee; the sign-off and the project's own scripts
then ran from ``make signoff SIGNOFF_ARGS=--record``.

Synthesis: the bank selects
---------------------------

Run 009 missed setup by 5.8 ps from ``u_classifier.bank_select3[1]`` to the
write data of bank 1's column RAM. Each counter bank holds pipeline valids
(``read_valid``, ``compute_valid``, ``write_valid``) with the same values as
the classifier's three bank selects, and synthesis had merged every pair into
one register. The classifier's copy then gated the 320 write-data bits of a
bank at the far end of the strip. ``flow/scripts/synth_keep.tcl`` now sets
the keep attribute on both registers of each pair before synthesis, so each
bank gates its SRAM writes from its own register. A first form set it on the
banks' registers alone, and the merge then dropped the classifier's copies
instead (caught in the netlist before placement). The netlist has all 24
registers::

  DFFHQNx1_ASAP7_75t_L \u_bank0.read_valid$_SDFF_PN0_
  DFFHQNx1_ASAP7_75t_L \u_bank0.compute_valid$_SDFF_PN0_
  DFFHQNx1_ASAP7_75t_L \u_bank0.result_valid$_SDFF_PN0_
  ...
  DFFHQNx1_ASAP7_75t_L \u_classifier.bank_select3[3]$_SDFF_PN0_

The outline is now given to the floorplan as frozen (core 70.47 x 352.08 um)
instead of being sized from the cell area, which came out at 6,895.8 um2,
50.5% of the core less macros.

Clock tree: SRAM clock pins
---------------------------

The first two trees of this run hung bank 0's SRAMs on early tree nets in
the centre section, 90 um away, because no net near them arrived 50 ps ahead
of their registers. Those wires gave the SRAM clock pins 280 ps of slew and
clocked them 30 to 80 ps after their registers::

  clock_tree: u_bank0.u_column_ram.u_macro   registers  540.2 sram  620.8 lead -80.6 delay_cells 0
  clock_tree: u_bank0.u_row_ram.u_macro      registers  551.8 sram  582.2 lead -30.4 delay_cells 0

Hold repair then buffered the SRAM's write data, and setup at
``u_bank0.u_column_ram.u_macro/wd_in[204]`` fell to -144 ps; that stage was
stopped. Each SRAM now takes the latest ungated tree net within 30, 60 or
120 um that arrives by its target, and the trunk buffers are no longer
candidates. All 14 SRAMs are then clocked 4 to 64 ps ahead of their
registers, none after them. The tree builder's own clock net repair
(``-repair_clock_nets``), tried in the first tree, changed nothing of this
and was dropped.

Clock pins whose slew passes 70 ps at the slow corner have their drivers
sized up, at the tree, at global routing and on the routed database. At the
tree this left 14 pins over 70 ps, the worst the two bank 0 SRAMs at 160 ps
(three SRAMs share one gate's delay cell), and the register clock pins at
72 ps at most.

.. list-table::
   :header-rows: 1

   * - Clock tree, slow corner
     - Run 009
     - Run 010
   * - Insertion delay, mean
     - 565.3 ps
     - 546.9 ps
   * - Spread over all registers
     - 175.4 ps
     - 123.7 ps
   * - Hold buffers at the tree stage
     - 2,986 (24 on SRAM inputs)
     - 2,540 (25 on SRAM inputs)
   * - ``axi_clk`` to ``clk``, mean
     - -13.2 ps
     - -15.4 ps

The aims of 400 ps of insertion, 60 ps of spread and half the hold buffers
are not met. The trunk runs from the north edge to mid-height (193 ps) before
the tree starts, so bank 0, next to the clock pin, is clocked from the middle
of the strip.

Global route
------------

The first global-route pass, before any repair, gave -61.6 ps (5.2% of the
period) in bank 0's classification stage, against -208.1 ps in run 009; the
placement estimate had been +44.3 ps. Repair took it to +5.0 ps, with no
overflow and no antenna net.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 3_place_global (before repair)
     - 53,696
     - 7,594
     - -31.5 / -351
     - +11.6 / -12.2
   * - 3_place (ideal clocks)
     - 53,697
     - 7,595
     - +44.3 / 0
     - +12.3 / -12.2
   * - 4_cts, tree before repair
     - 55,673
     - 7,968
     - -18.5 / -142
     - -96.7 / -170.0
   * - 4_cts, after repair
     - 58,216
     - 8,226
     - +36.3 / 0
     - +10.2 / +4.0
   * - 5_1_grt, first pass
     - 58,216
     - 8,226
     - -61.6 / -410
     - -2.1 / -33.2
   * - 5_1_grt, after repair
     - 58,590
     - 8,266
     - +5.0 / 0
     - +3.5 / -6.8

Detailed route and the first ECO round
--------------------------------------

Detailed routing converged with no violation and no antenna net in 33
minutes::

  [INFO DRT-0267] cpu time = 04:08:06, elapsed time = 00:33:28, memory = 9295.49 (MB), peak = 10667.52 (MB)
  detail_route: 0 violations

Routed and extracted, setup was -11.9 ps (the matcher's select loop,
``row_match_q[58]``) and hold -7.1 ps at the fast corner. The ECO stage now
runs each repair in an incremental round of its own, and it ran to its end:
slew and capacitance on 27 nets, setup to +1.3 ps with no stop (run 009's
RSZ-0074 came from setup repair on nets that hold repair had just split, in
one round), and 201 hold buffers. After its own routing and extraction it
gave +0.9 ps of setup and +0.6 ps of hold.

First whole sign-off run
------------------------

``make signoff SIGNOFF_ARGS=--record`` on that layout (cda9bee) gave every
check a pass but three: ``slack`` and ``electrical`` failed only because
``signoff/pending`` still held their rows of run 009, under which nothing
failed any more (``setup/func/SS`` +0.9 ps, ``hold`` +0.6 ps, no slew or
capacitance miss), and ``clocks`` stayed open::

  fail slew/func/TT: 88.512 ps (at most 60), u_bank0.write_row_address[6]$_DFF_P_/CLK; 8 of 8964 pins over

The run was stopped after ``drc``, ``gatesim`` and ``macros`` had passed,
before ``rtl``, ``mutants``, ``goals`` and ``record``. Power was 96.8 mW and
the static drop 0.43% on ``VDD`` and 0.46% on ``VSS``.

The eight pins are bank 0's row write address flops. Seven hang on one leaf
buffer of the gated row write clock (``clkbuf_3_0__f_u_bank0.row_write_clk``),
which the tree stage had already sized up to BUFx24, and the eighth on its
neighbour. The slew comes from the wire, not the driver: a session with the
slow libraries alone read 90.5 ps on the same pins against 88.5 ps at the
typical corner, so the flow's limit of 70 ps at the slow corner, set on the
assumption that the typical corner is a third faster, let them through. The
ECO stage also did not see them, because its own routing lengthened that net
after its check (the final extraction showed 16 clock pins over 70 ps).

The ECO stage now holds clock pins to 50 ps at the slow corner, and register
clock pins that stay over it with their driver at the largest size get a
buffer of their own next to them (``split_clock_loads`` in
``flow/scripts/eco.tcl``). On the routed database that put four buffers in:
bank 0's seven and one row write address flops, three of bank 3's word
registers and four of its row write flops. Those buffers move the clocks of
the registers that they serve, and after the stage's routing setup was
-3.8 ps and hold -16.7 ps at the fast corner. A second round
(``flow/scripts/eco_repair.tcl``, stage ``5_4_eco``) then repairs setup and
hold once more on the routed and extracted database, with 4 ps of hold in
hand for its own routing.

The second round resized 3 cells for setup and added 86 hold buffers, then
routed 459 nets again with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 5_2_route, routed and extracted
     - 58,590
     - 8,266
     - -11.9 / -22
     - +0.8 / -7.1
   * - 5_3_eco, first form (no clock buffers)
     - 58,811
     - 8,289
     - +0.9 / 0
     - +7.3 / +0.6
   * - 5_3_eco, with the clock buffers
     - 58,729
     - 8,282
     - -3.8 / -4
     - +7.3 / -16.7
   * - 5_4_eco, second round
     - 58,815
     - 8,291
     - +2.4 / 0
     - +7.1 / +1.6

A session with the typical libraries on the second round's database and
parasitics still read one register clock pin over the limit,
``u_bank3.write_row_address[1]`` at 61.1 ps. Its leaf buffer
(``clkbuf_3_1__f_u_bank3.row_write_clk``) is already a BUFx24, and the first
round had moved four of its pins, then over 50 ps at the slow corner, to a
buffer of their own; routing after that check lengthened the net to the pin
that stayed. It is listed in ``signoff/pending``.

Closing sign-off
----------------

``make signoff-revision SIGNOFF_ARGS=--record JOBS=14`` on the layout of
b824960 (the flow files of that commit; the stages up to 5_3_eco were built
by ``make`` from the same files in the steps above) gave::

  OPEN  clocks       14 of 16 items passed, 1211 s
          fail slew/func/TT: 61.071 ps (at most 60), u_bank3.write_row_address[1]$_DFF_P_/CLK; 1 of 8964 pins over [open: ...]
  PASS  slack        36 of 36 items passed, 334 s
  PASS  electrical   13 of 13 items passed, 323 s
  SIGNOFF OPEN derbylite_ra (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +2.4 ps and hold +1.6 ps, power 96.8 mW, the static drop 0.43% on
``VDD`` and 0.46% on ``VSS``. The worst setup path runs inside bank 3's
classification stage, from ``u_bank3.held_mask[14]`` to
``u_bank3.result_stored[62]`` (arrival 1678.5 ps against 1680.9 required),
and the worst hold path from ``u_bank0.write_column_data[126]`` to
``u_bank0.column_word[126]``. The run wrote ``runs/signoff.csv``.

The floorplan check on the final database passed (50.71% at the floorplan,
60.75% placed, SLVT 15.5% of 55,574 cells, 8 chains of 1,119 or 1,120
flops), and the four-state run passed 300 of 300 cycles and failed without
resets, as it must. The scan shift of the final netlist (``make
scan-shift scan-shift-bad scan-enable-bad`` with ``SCAN_ODB`` on
``6_final.odb``) shifted all 8 chains with 3 changes of ``scan_en``, none
within 2.352 ns of an edge; the run with ``scan_en`` low failed every chain
and the run that changes it next to an edge counted 2 such changes, both as
they must.

Not met: the clock pin above, and the clock tree aims (400 ps insertion,
60 ps spread, half the hold buffers). The run was not one ``make signoff``
from an empty build folder: its stages were built one after another by
``make`` as their scripts changed, and each stage of the final database
comes from the committed scripts that its stamp names.
