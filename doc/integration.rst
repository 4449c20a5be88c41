Derbylite-RA integration notes
==============================

Derbylite-RA is delivered as a hard block, ``derbylite_ra``, 74.79 by
356.40 um, for the column between the fail-capture block (west) and the host
DMA (east). The fail processor carries eight copies, one for each device
under test. Two revisions ship, the base and the revision with ECC
allowance. They share the outline, every pin position and the power grid, so
either can stand in the same place; the revision is built on the base's
floorplan scripts, and its floorplan check and sign-off compare outline and
pins with the base's final layout.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West, mid-height window
     - ``fail_valid``, ``fail_ready``, ``fail_data[95:0]``, ``mrf_valid``,
       ``mrf_data[82:0]``
     - 182
   * - East, mid-height window
     - ``sol_valid``, ``sol_ready``, ``sol_data[63:0]``
     - 66
   * - North
     - AXI4-Lite slave, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 133

Pins are placed by script from the interface table, so their order follows
the bus bit order from north to south (west and east) and from west to east
(north).

Timing budgets
--------------

Each budget is an external delay counted from the mean clock arrival at the
block's port registers, with a BUFx2 driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``fail_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``mrf_*``
     - ``clk``
     -
     - 470 ps
   * - ``sol_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,180 ps
     - 1,180 ps

``axi_clk`` must be ``clk`` divided by two with its rising edges aligned to
every other ``clk`` rising edge, because paths between the two domains are
timed as one ``clk`` period. The block is timed with both clocks starting at
zero at their own pins, and the two trees share no buffer, so any skew
between the pins adds to or takes from the slack of the paths between the
domains. An ``axi_clk`` that arrives *d* ps after ``clk`` takes *d* from the
hold slack from ``clk`` to ``axi_clk`` and from the setup slack from
``axi_clk`` to ``clk``. Run 022's final layouts (``make crossing-slack``,
slack in ps, setup / hold) give:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk``, base
     - ``axi_clk`` to ``clk``, base
     - ``clk`` to ``axi_clk``, revision
     - ``axi_clk`` to ``clk``, revision
   * - slow
     - 51.7 / 47.0
     - 536.3 / 95.7
     - 67.0 / 138.7
     - 446.0 / 32.3
   * - fast
     - 390.9 / 14.8
     - 610.5 / 44.2
     - 395.6 / 59.6
     - 545.6 / 20.3
   * - typical
     - 337.9 / 28.2
     - 594.1 / 58.0
     - 348.7 / 91.0
     - 502.3 / 27.2

The block therefore allows ``axi_clk`` at its pin from 20.3 ps before to
14.8 ps after ``clk``'s in both revisions (base alone 44.2 before to 14.8
after, revision alone 20.3 before to 59.6 after). The binding paths are the
fast-corner hold of ``FIELD_ERRORS`` into the read data register (base) and
of ``SPARES.COLUMNS`` into the ingress (revision). The worst setup paths
from ``axi_clk`` end at ``scan_out``, timed in the functional mode as well.
Every output is registered,
so no path runs from an input port to an output port. ``rst_n`` and
``axi_rst_n`` are asynchronous
and may be driven from any source, but each must stay low for at least two
cycles of its running clock, because both assertion and release are
synchronized.

Clock latency
-------------

Release 1.2 (run 020, tag v1.2) is the signed-off hand-off. Release 1.4
(run 022) is built on the same clock distribution but not signed off. In
run 022 sign-off reads the base's clock latency at the pins as 426.4 ps at
the slow corner with a skew of 87.5 ps, and the mean arrivals at the
registers as 418.2 ps for ``clk`` and 426.4 ps for ``axi_clk`` (262.0 and
271.9 ps at the fast corner). The project's clock report on the same
layouts reads a mean ``clk`` insertion of 449.6 ps (243.1 ps at the fast
corner) in the base and 440.5 ps (239.3 ps) in the revision, with the
``axi_clk`` registers' mean 6.7 ps (base) and 7.9 ps (revision) after
``clk``'s at the slow corner, and 10.2 and 14.4 ps at the fast corner. The
port budgets of the interface tables above are unchanged, and sign-off's
port skew check passes on the base.

Fail stream order
-----------------

Both revisions ship, and the fail-capture block must send the same order to
either of them. In one session (one region from its first word to its
``last`` word) it reports each word, that is each region, row and column
address, at most once, with all its failing DQs in one mask. When both words
of a 128-bit codeword (column addresses 2\ *k* and 2\ *k* + 1 of one row)
hold fails, it sends them one directly after the other, even address first,
with no other word between them, although it may pause between them for any
number of cycles. ``last`` goes on the final word of the region, which may
carry a zero mask. No padding words are sent.

The base revision does not depend on this order, and a repeated word there
only costs spares. The revision with ECC allowance, with ``CTRL.ECC`` set,
can leave a repair out when a codeword is repeated or its two words are split
by another word. The rules are in the interface document, section Order of
the fail stream.

Host software
-------------

* ``ID`` reads 0x4452_0101 in the base and 0x4452_0102 in the revision with
  ECC allowance. Bits 15:8 are the metal revision, which reads 0 on the
  layouts of releases 1.0 to 1.2, so a driver that tells the revisions
  apart compares bits 31:16 and 7:0 only. The release notes (section
  Release 1.3) list the register rules in which those layouts differ.
* A read of any offset of the window that maps no register completes with
  OKAY and returns zero, so a dump of 0x000 to 0xFFC takes no bus fault
  while the core runs. While the core alone is in reset, the reads of
  ``STATUS`` to ``FIELD_ERRORS`` complete with SLVERR and zero. Writes to
  unmapped or read-only offsets always answer SLVERR.
* To take final counts, clear ``CTRL.ENABLE``, wait for its write response,
  then poll ``STATUS`` until ``BUSY`` = 0 and read the counters. Every closed
  session's status word has then been taken, so ``SESSIONS`` and
  ``UNREPAIRABLE`` are final as well as ``WORDS`` and ``FIELD_ERRORS``.
* In the revision with ECC allowance, a stream stopped within a session
  (``ENABLE`` clear or an idle source) can leave a waiting word, which keeps
  ``BUSY`` at 1 until the next word. Stop streams at session ends, or bound
  the poll.

Test
----

``scan_en`` high selects shift on both clocks at up to 100 MHz. ``scan_en``
must change only while the clocks are stopped between shift and capture, at
least 2.352 ns (two ``clk`` periods) from any rising edge of either clock,
because the block times it with two core periods at the functional clock.
In shift it is timed as any other input, 0 to 3 ns after the clock. The
SRAM chip enables are held low while ``scan_en`` is high.

Power
-----

The supply pins are the M7 straps of ``VDD`` and ``VSS``, 0.544 um wide and
10.8 um apart. The chip's grid must meet them along their length. Below them
the block has M1 rails doubled on M2, M5 straps every 5.4 um and M6 straps
every 5.4 um, with M5 straps every 2.16 um over each SRAM. Both revisions
have the same grid.

Fed at its M7 pins from ideal supplies, the base revision of release 1.1
dropped at most 3.1 mV on ``VDD`` (0.44%) and 3.4 mV on ``VSS`` (0.49%) at
97.1 mW in run 019, and the revision with ECC allowance 4.5 mV (0.65%) and
3.9 mV (0.56%) at 97.0 mW on its own workload, each worst at a clock tap
driver (release 1.0, run 015: 0.43% and 0.46% at 96.8 and 96.4 mW). The
block therefore
takes under 0.7% of the chip's 2.5% budget for each rail. Most of that power
is the SRAMs' own (their Liberty power and the 4 mW that the specification
allows each), and the SRAMs have typical views only, so power, drop and
every path through an SRAM are estimates.

Hand-off views
--------------

``make views`` builds the base's views in ``build/flow/views`` and ``make
REVISION=ecc views`` the revision's in ``build/ecc/flow/views``. They are
built from the final database and not committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``6_final.gds``
     - layout, with the SRAMs as empty cells to be replaced by their own GDS
   * - ``derbylite_ra.lef``
     - abstract, with the occupied layers blocked
   * - ``derbylite_ra_slow.lib``, ``derbylite_ra_fast.lib``
     - timing model of the functional mode at the slow and fast corners, each
       written with its own corner alone loaded, and from the constraints
       without the input ports' driving cell, so that the next level adds
       its own drivers once
   * - ``6_final.v``
     - netlist, without fill and taps
   * - ``6_final.spef``
     - parasitics
   * - ``derbylite_ra.func.undriven.sdc``
     - the functional constraints without ``set_driving_cell``, from which
       the timing models are written
   * - ``derbylite_ra.func.sdc``, ``derbylite_ra.shift.sdc``
     - constraints of the functional and shift modes, with the port budgets
       resolved against the layout's clock arrival; the functional file ends
       with the input drivers that the timing model leaves out
   * - ``derbylite_ra_spare_cells.txt``
     - every spare cell of the final layout: instance, cell, lower left
       corner in um, orientation and group

Metal-only changes
------------------

Both revisions carry 21 groups of spare cells, fixed at the same places in
both (specification, section Spare cells), so that a fix found after the
base layers are taped out can be made in metal alone. The views list every
spare cell with its place and group, and mark each cell that a change uses
with the net that it drives. The metal stage makes such a change in the
steps below (specification, section Metal revision 1). It builds only at
commit b4a7511, where it makes metal revision 1 of release 1.2's final
layouts (``make metal REVISION=metal1`` or ``ecc_metal1``), and neither
``make test`` nor ``make signoff`` runs it.

#. Write the change into the RTL as a patch set of its own (like
   ``eco/metal1``), and the gates and rewires of each revision as a list
   against that revision's released final netlist (``eco/metal1/base.eco``
   shows the form: ``gate NAME KIND PIN=NET ...``, ``rewire INSTANCE PIN
   NET``, and ``near=`` to pin a gate beside a cell).
#. ``make metal REVISION=...`` puts each gate on the nearest free spare cell
   of its kind, rewires the pins, and routes only the changed nets, every
   other wire held, on M2 to M5; it repeats the routing where the router's
   rule check of the whole layout finds a new fault, and compares the result
   with the start layout net by net (``reports/metal_compare.txt``). No
   placement, sizing, buffering or fill step runs, and the cells in use stay
   ``dont_touch``. A spare flip-flop takes its clock from a free-running leaf
   of its domain and joins the nearest chain of that domain.
#. Sign the change off with its own configuration, whose ``[frozen]`` table
   starts from the released database and keeps ``base_layers`` and the
   layers M6, M7, V5 and V6, and run the metal-only change check of the two
   layouts.

``make metal-only`` compares the changed layout (``METAL_B_ODB``,
``METAL_B_GDS``) with the one it was changed from (``METAL_A_ODB``,
``METAL_A_GDS``). It passes only when the base layers of the two GDS files
are identical by XOR, and fails on any difference, on a file that lacks a
layer that every logic cell draws, and on an input that cannot be read. M1
may differ only inside the M1 pads of V1 vias of either layout, 18 by 22 nm
around each cut, which a route that lands on a pin draws where the pin is
shorter than the pad; that XOR is reported on a line of its own. The
base layers are every layer of the kit's layer map below V1: well, fin,
gate, gate cut, active, the n and p selects, LIG, LISD, V0, M1, SDT and the
threshold-voltage layers, with the cell boundaries and the die area. M1 is
one of them because the cells draw their own wiring and pins in it, and the
power grid its rails. Signals are routed on M2 to M7 and reach the cells'
M1 pins through V1, so a fix makes new masks from V1 upward and changes M1
only at the pads of its V1 vias. A moved or
swapped cell shows in the XOR on its own layers. The check also writes a
report, with no verdict, of the nets whose pins or wires changed, the supply
nets whose wiring changed, the spare cells whose pins were connected, and
the XOR of each metal and via layer, which names the masks to be made
again. The SRAMs are empty cells in the streamed GDS, so only their places
are compared, by sign-off. ``make metal-only-bad`` gives the check five
copies of a final GDS that no metal-only fix could give (a cell moved by a
site, a cell changed to its LVT twin, a V0 cut added, every V0 shape taken
out, an M1 square away from every V1 via), and each must fail on its own
layer. The sign-off of each revision runs both, the first on its final
layout against itself.

Open items
----------

* Both revisions are signed off and released as 1.2 by run 020 (tag v1.2).
  Releases 1.1 and 1.0 stay buildable from tags v1.1 and v1.0.
* Release 1.4 (run 022) is built but not signed off. Its base reads
  SIGNOFF OPEN, every check passing but the sustained fail-word rate on
  short sessions (106.5 words a kcycle against 500), and the revision with
  ECC allowance also misses the flag latency of its waiting words, which
  has no bound. The revision's outline, every pin position, the pin order
  and the spare cells' places are identical to the base's.
* The clock spread over the registers is 93.0 ps (base) and 103.3 ps
  (revision) at the slow corner in run 022 against the 60 ps aimed at. It
  is inside the margins that sign-off reads, which include it.
* The base's power on the workload is 97.05 mW in run 022, 0.2 mW above
  release 1.0's; the supply plan above covers it. The spare cells add
  0.20 uW of leakage.
* No released layout carries a metal-only fix.
* The SRAMs' timing and power views are typical only, so every path through
  an SRAM, the power and the drop are estimates.
