Derbylite-RA release notes
==========================

Derbylite-RA, the block ``derbylite_ra``, is the repair analysis engine for
one device under test in the fail processor of a memory tester. It is built
flat in ASAP7 at 850 MHz with 14 SRAM macros, and it ships in two revisions
on one outline and one set of pin positions: the base, and the revision with
ECC allowance. A release is one clean build of both revisions from an empty
build folder, judged by the sign-off command, with its run record and
``runs/signoff.csv`` committed and a tag on that commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag and commit
     - Run
     - Built from
     - State
   * - 1.0
     - v1.0, d35e1ae
     - 015
     - the flow files, scan stitching and clock tree of run 015
     - signed off, SIGNOFF PASS on both revisions
   * - 1.1
     - v1.1, 218641c
     - 019
     - the flow files of 7a1e027, with sign-off on 5809d9e
     - signed off, SIGNOFF PASS on both revisions, three clock targets
       missed
   * - 1.2
     - v1.2
     - 020
     - the flow files of 9f618a3, with sign-off in its clone
     - signed off, SIGNOFF PASS on both revisions, the clock spread and
       power missed
   * - 1.3
     - none
     - 021
     - metal revision 1 of 1.2's layouts, at b4a7511
     - not released: the base's metal stage did not converge
   * - 1.4
     - none
     - 022
     - the RTL and flow files of 9750975, with sign-off on ec53b90
     - not signed off: SIGNOFF OPEN on the base (the sustained rate missed), SIGNOFF OPEN on the revision (the rate and the waiting words' latency missed)

Release 1.0
-----------

Release 1.0 was signed off and released by run 015. It contains the
specification and the other documents, the reference model, the full RTL
with one solver, and the self-checking testbench (12 runs) with mutants and
coverage. The constraints are arranged by mode, and the scan enable is timed
as an input in shift. Synthesis keeps each bank's pipeline valids apart from
the classifier's bank selects. The flow places the floorplan on the frozen
outline with scan swap, the macros and pins, the power grid and taps,
stitches scan into 8 chains, and then runs placement, the clock tree with
its SRAM clock hookup and clock pin slew limit, global and detailed routing,
three ECO rounds on the routed database (the later two with useful skew at
clock gates), fill and GDS. It writes the hand-off views of both revisions,
with the SDC of each mode and timing models written without the input
drivers. The project's own checks are the floorplan check (with the SLVT
share, the routed utilization and the frozen places), the four-state run
after reset, and the scan shift through every chain with its scan enable
protocol check. The revision with ECC allowance has its rules, RTL, model
and bench, and its ``frozen`` comparison with the base.

Release 1.0's clock tree grew from one tap at mid-height. Release 1.1
replaced it. The figures of both releases are in section Figures.

Release 1.1
-----------

Release 1.1 replaces release 1.0's clock tree with a distribution designed
from the floorplan (specification, section Clocking). A BUFx16f trunk runs
from a first stage at the clock pin down the spine and splits at the centre
tap's height into equal north and south branches. The last stage of each
branch is repeated at its tap, so that no tap net drives more than eight
loads. Branches of more than 128 registers hang on the tap directly and the
rest on BUFx12 tap buffers. Clock gates stand at the centre of their
registers as branch roots, and each unit's free registers have a root buffer.
The tree builder works on each branch alone, its drivers are sized to 45 ps
and wide leaves are repeated. Branches are balanced with BUFx4 and BUFx2
cells. Each SRAM has a driver of its own, fed from a tap driver at its
section's tap, with delay cells that set its lead over its input registers.

Around the distribution, the scan chains are stitched branch by branch,
every stage reads the constraints again once its parasitics are in, hold
repair has no cap, and useful skew weighs hold before it acts. The ECO
rounds take out every wire and route the whole block again within their
global routes. Both revisions closed their ECO stage in two rounds.

.. figure:: ../runs/019-base-clock.png
   :width: 120px
   :alt: Clock distribution of the base on its final layout, run 019

   Clock distribution of the base on its final layout (run 019). The ``clk``
   trunk (red) and ``axi_clk`` trunk (blue) come from the north pins to the
   section taps and the repeated tap drivers (outlined squares). Tap buffers
   are orange, the lines to their branch roots (clock gates and
   free-register root buffers) brown, and the SRAM drivers with their lines
   from the taps green. Registers are lilac and SRAMs dark grey. Two tap
   driver copies stand away from their tap, moved by the leaf repetition
   (section Known weaknesses).

.. figure:: ../runs/019-base-final.png
   :width: 120px
   :alt: Routed layout of the base revision, run 019

   Routed layout of the base revision of release 1.1 (run 019).

.. figure:: ../runs/019-ecc-final.png
   :width: 120px
   :alt: Routed layout of the revision with ECC allowance, run 019

   Routed layout of the revision with ECC allowance of release 1.1 (run 019).
   In both layouts the standard cells are coloured by unit (counter banks in
   blues and greens, classifier red, solver orange) and the SRAMs are dark
   grey. Both revisions have the same outline, macro places and pins.

Runs 016 to 019 closed the following:

* the clock distribution designed from the floorplan and written in the
  specification (section Clocking) with its derivation, reviewed as DR-25 to
  DR-33, and the trunk nets' spacing rule (DR-28)
* the SRAM drivers at their section's tap with a designed lead
* scan chains stitched branch by branch
* port budgets read with each stage's own parasitics, so that the final
  stage's report and sign-off agree (+17.3 / +7.2 ps in the base's
  ``6_final`` report and in sign-off)
* hold repair without a cap, with a failing check on what it leaves, and
  useful skew that weighs hold
* the tree stage without the mirroring step that made clean builds part, and
  clean builds that repeat each other stage by stage (three builds of the
  same files equal through global routing in runs 017 to 019,
  ``make stage-compare``)
* ECO rounds that take out every wire, fail on a routing violation and close
  in two rounds
* the clock report with its failing case, and the clock picture
* both revisions signed off and released as 1.1 by run 019

Run 019 was one ``make signoff SIGNOFF_ARGS=--record JOBS=14`` on a clean
clone of 7a1e027, with an empty build folder and an empty ``HOME``, followed
by the sign-off command with ``--release`` on each revision on the same
checkout and build. ``make signoff`` built both revisions to GDS, their views
and the own scripts' results in 2 hours 38 minutes (19:30 to 22:08 UTC on
7a1e027, after a start on 61420c9 stopped in its base's first ECO round, with
the times in run 019's record). The two revisions ran side by side with
every OpenROAD stage pinned to 8 threads.

The base gave **SIGNOFF PASS** (27 passed) in ``make signoff``, and with
``--release`` SIGNOFF PASS (28 passed, ``record`` 21 of 21). The revision
with ECC allowance gave SIGNOFF FAIL in ``make signoff`` on one item only, a
pending row for run 016's port skew under which nothing failed any more.
With the row removed (5809d9e, which changes ``signoff/pending`` and
documents only), the command with ``--record`` gave **SIGNOFF PASS** (28
passed, ``frozen`` 3 of 3), and with ``--release`` **SIGNOFF PASS** (29
passed, ``record`` 21 of 21). The project's own scripts passed on both final
layouts except the clock report, which misses the targets marked in the
clock table below. ``signoff lock`` in the working checkout gave LOCK PASS.
In the build's clone ``lock`` is not applicable, since no locked set lies
beside it, whereas release 1.0's run had it pass.

Every 1.1 figure is from run 019 on 7a1e027 (its flow files). The sign-off
runs were on 5809d9e, which differs from 7a1e027 in ``signoff/pending`` and
documents only. Tag v1.1 stands on 218641c, which holds run 019's record,
``runs/signoff.csv`` and the README of that release.

Release 1.2
-----------

Release 1.2 makes both revisions ready for a metal-only change, states the
transfer rule between the two clocks, and brings the README back to a short
form. Its RTL, constraints and locked limits are those of release 1.1.

Both revisions carry 21 groups of 18 spare cells (specification, section
Spare cells), placed at the floorplan by a query of the rows so that every
standard cell lies within 30 um of a complete group's centre. Their inputs
are tied low and their outputs left open, and they are fixed and
``dont_touch``. The floorplan check holds their mix, ties, places and reach
on the placed and the final database, and rejects a copy with one group
removed and one cell moved (``make check-spare-bad``). The views list every
spare cell, and ``make spare-leakage`` gives their leakage. The metal-only
change check (``make metal-only``) compares two final layouts and their GDS,
and the integration notes (section Metal-only changes) say how a fix uses
the spare cells.

Review finding DR-29 is closed. The specification (section Clocks and
resets, Transfer between the clocks) lists every signal between ``clk`` and
``axi_clk`` with the edges from which it is used, and ``make transfer`` runs
the block in mid-traffic with ``axi_clk`` rising on either ``clk`` phase,
with a failing case (``make transfer-bad``). A review of the spare cell plan
and the transfer rule gave DR-34 to DR-48 (design review).

Two weaknesses of release 1.1's clock distribution are mended. The trunk
spacing rule finds the distribution's nets by structure, from each clock
port through the trunk and branch stages to the taps, so that copies of tap
drivers are held too, and the leaf repetition keeps a tap driver and its
copies at their tap.

Run 020 built release 1.2 from a clean clone of 9f618a3 and gave SIGNOFF
PASS on both revisions with ``--record`` and with ``--release``. Setup rose
to +25.4 and +22.3 ps. Hold fell to +4.6 ps in the base (2.6 ps below
release 1.1, a bank 3 path between two branches) and to +6.3 ps in the
revision. The SRAM leads are met, the spread is still missed (82.4 and
101.1 ps), and power is 97.19 and 97.00 mW, of which the 378 spare cells in
each revision take 0.20 uW of leakage. Run 020's record gives the reports,
and tag v1.2 holds it with ``runs/signoff.csv``.

Release 1.3
-----------

Release 1.3 was to be metal revision 1 of both revisions: three changes to the
register interface, made in metal on the spare cells of release 1.2's final
layouts, with the base layers, cells, pins, outline and clock tree of 1.2
(specification, section Metal revision 1). ``ID`` carries the metal
revision (0x4452_0101 and 0x4452_0102), a read of an unmapped offset
completes with OKAY and zero, and ``STATUS.BUSY`` covers fail words in flight
(specification, section Busy status). The interface document gives the
registers as 1.3 has them and names 1.2's behaviour where it differs, and
the integration notes (section Release 1.3) say what the host software
reads.

The change is a patch set (``eco/metal1``: RTL, bench) applied to copies of
each revision's sources, so the frozen 1.2 files still build 1.2, and a list
of gates and rewires for each revision's 1.2 netlist (``base.eco``,
``ecc.eco``). ``make metal REVISION=metal1`` (or ``ecc_metal1``) puts the
gates on the nearest free spare cells, rewires them, routes only the changed
nets with every other wire held as special wiring, splices their wires back,
and repeats the routing with blockages where the router's rule check of the
whole layout finds a new fault, up to four passes. ``make metal-only``
compares each metal revision's GDS with its 1.2 GDS: every layer below M1
identical, M1 only within the pads of V1 vias, and M6, M7, V5 and V6
unchanged. Each metal revision has its own sign-off configuration
(``signoff/derbylite_ra_metal1.toml``, ``signoff/derbylite_ra_ecc_metal1.toml``)
with the locked limits, the patched RTL's synthesis for the equivalence
check, and a ``[frozen]`` table started from that revision's 1.2 database
(base layers, placement, ports, pins, pin order, outline, clock tree, and the
layers M6, M7, V5 and V6).

A review of the change before the patch gave DR-49 to DR-56 (design review),
and DR-57 came up while mapping it; DR-57's case was later found not to
occur. Run 021 signed off the revision's metal revision 1, but the base's
routing passes did not converge, so release 1.3 was never made. Its
register changes are in release 1.4's RTL.


Release 1.4
-----------

Release 1.4 lays out both revisions again from RTL with two changes.

* A line is flagged must-repair when its count, less the crossing lines
  flagged since its first counted fail, exceeds the spares left in the other
  direction (specification, section Counters). Release 1.2 compared a
  count with the session's spare totals, so a line whose crossing lines had
  taken their spares before its fails arrived was not flagged at its word,
  and the session could end with cause 5 instead of cause 1. Cause 2 is
  never raised now, and its logic is gone.
* The register changes that metal revision 1 made on spares: ``ID``
  0x4452_0101 and 0x4452_0102, OKAY and zero for a read of an unmapped
  offset, and ``STATUS.BUSY`` over fail words in flight and discarded words.

The bench measures the sustained rate at four session lengths and the flag
latency from each word's own acceptance, and two targets of the
requirements are missed (section Figures and ``signoff/pending``): one word
every two cycles holds only on long sessions, and the waiting words of the
revision with ECC allowance have no latency bound. The documents give the
line queue's hold-up, the solver's cycles, ``INIT_DONE`` after a core reset,
partners across a reset and ``repairable`` with ECC allowance, and ``BUSY``
covers a working solver (DR-57's case does not occur). The window of
``axi_clk`` against ``clk`` at the pins that the block allows is in the
integration notes (section Timing budgets). The floorplan check holds the
base to 52% and the revision to 54% utilization in the frozen outline.

Run 022 built both revisions from a clean clone of 9750975 (record in the
run's file). The base closed its ECO stage in two rounds at +19.7 ps setup
and +6.8 ps hold, the revision in one at +17.8 and +4.8 ps, both with no
routing violation. The base's sign-off is SIGNOFF OPEN with 26 checks
passed and ``goals`` open on the sustained rate (106.5 words a kcycle on
short sessions). Power is 97.05 mW (clock 3.81 mW) and IR drop 0.51% in the
base. The utilization at the floorplan is 52.36% and 53.63%, and the
standard cells (57,389 and 58,412) now exceed release 1.0's counts, which
the clock report holds them to.

Figures
-------

Figures are at the slow corner unless marked, and each cell reads base /
revision with ECC allowance. Release 1.0's figures are from run 015 on
d35e1ae and release 1.1's from run 019 on 7a1e027. Timing, power and drop
figures rest on the SRAMs' typical-only views (timing with a 10% derate), so
they are estimates. The runs' own records (run 015 for release 1.0, run 019
for release 1.1) give the reports behind these figures, and the run table
(Runs) lists every run.

.. list-table:: Targets of the specification
   :header-rows: 1
   :widths: 14 14 16 18 16 22

   * - Target
     - Specification
     - 1.0 (run 015, d35e1ae)
     - 1.1 (run 019, 7a1e027)
     - 1.2 (run 020)
     - 1.4 (run 022, 9750975), not signed off
   * - Core clock, setup slack, worst over SS, TT and FF and both modes
     - 850 MHz (1.176 ns) at SS, extracted, 5% OCV
     - +15.9 / +9.2 ps
     - +17.3 / +19.1 ps
     - +25.4 / +22.3 ps
     - +19.7 / +17.8 ps
   * - Core clock, hold slack, worst over corners and modes
     - as setup
     - +4.1 / +1.4 ps
     - +7.2 / +6.6 ps
     - +4.6 / +6.3 ps (base 2.6 ps below 1.1's: a bank 3 path between two
       branches 39 ps apart)
     - +6.8 / +4.8 ps
   * - Fail word rate
     - at least 500 a kcycle
     - 500 / 500 on sessions of 150 to 350 words
     - 500 / 500 on sessions of 150 to 350 words
     - 500 / 500 on sessions of 150 to 350 words
     - **missed on short sessions**: 106.5 / 262.4 (``CTRL.ECC`` set) a kcycle
       at about 19 words a session, 500 / 500 from about 100, one solver
   * - Fail word to must-repair flag
     - at most 5 cycles
     - 5 / 5, waiting words counted from the next word
     - 5 / 5, waiting words counted from the next word
     - 5 / 5, waiting words counted from the next word
     - **missed for waiting words**: 5 / 5 for every other word, the
       revision's waiting words 75 cycles in its workload and without bound
   * - Spare assignments while matching
     - 1,000 a kcycle per solver
     - 1,000 / 1,000
     - 1,000 / 1,000
     - 1,000 / 1,000
     - 1,000 / 1,000
   * - Cells
     - about 49,000 (ceiling 98,000)
     - 55,621 / 58,200 routed, taps and fill aside
     - 45,744 / 46,611 synthesized (the revision 1.9% over the base), 53,764 /
       55,432 routed, taps and fill aside
     - 45,744 / 46,611 synthesized, 54,022 / 55,689 routed with 378 spare
       cells each, taps and fill aside
     - 48,359 / 49,854 synthesized, 57,389 / 58,412 routed with 378 spare
       cells each, taps and fill aside
   * - Solvers
     - 1 to 3, nearest 49,000 cells
     - 1 (run 001) / 1
     - 1 / 1
     - 1 / 1
     - 1 / 1
   * - Utilization (cells without fill over the core less macros)
     - base 51%, fixing the outline, final revision about 55%
     - 50.71% / 51.47% at the floorplan, 60.79% / 62.86% routed
     - 50.71% / 51.47% at the floorplan (the revision's target 52%, since it
       adds 1.9% of logic rather than 8%), 59.36% / 60.85% routed
     - 50.71% / 51.47% at the floorplan without spare cells, 51.07% / 51.83%
       with them, 59.60% / 61.11% routed
     - 52.36% / 53.63% at the floorplan, 61.97% / 62.78% routed
   * - Outline and pins
     - five times taller than wide, the final revision's outline and every pin
       identical to the base's
     - core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen at
       RTL freeze / ``frozen`` passes (3 of 3)
     - core 70.47 x 352.08 um, die 74.79 x 356.40 um (26,655 um2), frozen at
       RTL freeze, goal ``die_area_um2`` met / ``frozen`` passes (3 of 3):
       outline, every pin position and the pin order unchanged from the base's
       final database, and the floorplan check finds all 14 macro places and
       orientations equal
     - ``frozen`` 3 of 3, the floorplan check finds all 14 macro places and
       orientations and every pin equal, and the 378 spare cells at the same
       places in both
     - ``frozen`` 3 of 3, the floorplan check finds all 14 macro places and
       orientations and every pin equal
   * - SLVT share
     - at most 32% of cells
     - 15.5% / 15.8% routed
     - 16.2% / 16.7% routed
     - 16.2% / 16.5% routed
     - 15.4% / 15.0% routed
   * - Signal routing
     - M1 to M7
     - ``routing`` and ``drc`` pass / pass
     - M2 to M7 with M1 for pin access, no overflow, no router violation,
       ``routing`` and ``drc`` pass / as the base
     - as 1.1, ``routing`` and ``drc`` pass / pass
     - as 1.1, ``routing`` and ``drc`` pass / pass
   * - Static IR drop
     - 2.5% per rail, 4 mW an SRAM
     - 0.43% VDD, 0.46% VSS at 96.8 mW / 0.43% VDD, 0.46% VSS at 96.4 mW
     - 0.44% VDD, 0.49% VSS (3.1 and 3.4 mV, at the south tap driver) at 97.1
       mW / 0.65% VDD, 0.56% VSS (4.5 and 3.9 mV, at the north tap driver) at
       97.0 mW
     - 0.45% VDD, 0.53% VSS (3.2 mV at the south tap driver, 3.7 mV at a
       centre tap driver copy) at 97.2 mW / 0.56% VDD, 0.62% VSS (3.9 mV at
       the north tap driver, 4.3 mV at an SRAM clock driver) at 97.0 mW
     - 0.48% VDD, 0.51% VSS (3.4 mV at the north tap driver, 3.6 mV at the
       south tap driver) at 97.05 mW / 0.48% VDD, 0.56% VSS (3.4 mV at a
       centre tap driver copy, 3.9 mV at an SRAM clock driver) at 97.25 mW
   * - Clock slew and electrical limits
     - 60 ps on clock pins at TT, Liberty's 320 ps on data
     - 42.8 / 40.7 ps on register clock pins (run 015's record)
     - 44.7 / 39.6 ps at most on register clock pins, SRAM clock pins 30.3 /
       30.3 ps, ``electrical`` passes
     - 44.5 / 45.1 ps at most on register clock pins, SRAM clock pins 30.8 /
       30.2 ps, ``electrical`` passes
     - 44.4 / 40.2 ps at most on register clock pins, SRAM clock pins 30.2 /
       30.5 ps, ``electrical`` passes
   * - DRC and LVS
     - no error beyond a stock block's
     - pass / pass
     - pass / pass (LVS traces metal to the cells' pins, since the kit has no
       LVS deck)
     - pass / pass
     - pass / pass
   * - Mutants
     - 26 of 30 and 14 of 20
     - 28 of 30 and 20 of 20 / the same
     - 28 of 30 and 20 of 20 (the two survivors argued equivalent in the
       bench) / the same
     - 28 of 30 and 20 of 20 / the same
     - 28 of 30 and 19 of 20 / 28 of 30 and 20 of 20
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.0% / 98.1% of branches
     - 99.4% of lines, 98.0% / 98.1% of branches
     - 99.4% of lines, 98.0% / 98.1% of branches
     - 99.4% of lines, 98.3% / 98.3% of branches
   * - No output unknown after reset
     - four-state simulation
     - 300 of 300 cycles / the same
     - 300 of 300 cycles, and the run without resets fails, as it must / the
       same
     - 300 of 300 cycles, and the run without resets fails / the same
     - 300 of 300 cycles, and the run without resets fails / the same
   * - Scan
     - 8 balanced chains, shifted through
     - 8 chains of 1,119 or 1,120 flops / 8 chains of 1,133, all shifted
     - 8 chains of 1,119 or 1,120 flops, all shifted in the final netlist with
       ``scan_en`` changing only while the clocks are stopped, and the runs
       with ``scan_en`` low and with ``scan_en`` changed next to an edge fail,
       as they must / 8 chains of 1,133 flops, all shifted, both failing cases
       fail
     - 8 chains of 1,119 or 1,120 flops / 8 chains of 1,133 flops, all
       shifted, spare flip-flops in none, both failing cases fail
     - 8 chains of 1,119 or 1,120 flops / 8 chains of 1,132 or 1,133 flops,
       all shifted, both failing cases fail
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--record``, 28 passed, ``--release`` 29 passed /
       ``--record`` 29 passed, ``--release`` 30 passed (run 015's record)
     - SIGNOFF PASS, 27 passed, with ``lock``, ``frozen``, ``antenna``,
       ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the
       run wrote ``runs/signoff.csv``), ``--release`` 28 passed (``record`` 21
       of 21) / SIGNOFF PASS with ``--record``, 28 passed, with ``lock``,
       ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable, ``--release`` 29 passed (``record`` 21 of 21)
     - SIGNOFF PASS with ``--record``, 27 passed / 28 passed, and with
       ``--release`` 28 / 29 passed (``record`` 21 of 21)
     - **SIGNOFF OPEN**, ``--record`` 26 / 27 passed with ``goals`` open on
       the two misses above, ``--release`` not run

Release 1.1 was measured also against targets of its own for the clock
distribution, each set against release 1.0. The 1.0 column here is the clock
report on run 015's databases and that run's sign-off, counted the same way.

.. list-table:: Clock distribution targets of release 1.1
   :header-rows: 1
   :widths: 22 24 20 20 14

   * - Figure
     - Target
     - 1.0 (run 015, d35e1ae)
     - 1.1 (run 019, 7a1e027)
     - 1.2 (run 020)
   * - ``clk`` insertion, mean over registers (clock report)
     - 475 ps, derived (specification, section Clocking), where 400 ps was
       asked: met at the derived figure, not at 400
     - 579.0 / 640.2 on the final layouts (550 at the base's tree stage)
     - 427.8 / 448.9
     - 444.8 / 459.2
   * - Sign-off clock latency (``clock_latency_ns``)
     - none, the figure that chip integration balances against
     - 543.0 / 600.6
     - 402.3 / 430.7
     - 413.5 / 440.1
   * - Spread over register clock pins, useful skew apart (clock report)
     - 60 ps
     - 100.9 / 127.5
     - **84.1 / 138.1 (miss)**
     - **82.4 / 101.1 (miss)**
   * - Sign-off clock skew (``clock_skew_ns``)
     - none
     - 95.1 / 118.2
     - 78.1 / 129.1
     - 76.6 / 94.0
   * - Hold buffers in the final netlist (clock report)
     - 1,497 / 2,193, half of 1.0's
     - 2,994 / 4,387
     - 751 / 1,112: met
     - 589 / 1,012: met
   * - SRAM clock pin slew, worst, typical corner
     - 60 ps
     - 88.7 / 210.3
     - 30.3 / 30.3: met
     - 30.8 / 30.2: met
   * - SRAM lead over its input registers, least
     - 30 to 70 ps
     - not designed
     - **27.3 / 18.3 (miss at one and three SRAMs)**
     - 34.4 / 37.4: met
   * - Power on the workload (``power_mw``)
     - below 1.0's
     - 96.81 / 96.43 mW
     - **97.14 / 96.97 mW (miss)**
     - **97.19 / 97.00 mW (miss)**, the spare cells 0.20 uW of it
   * - Clock power (``clock_power_mw``)
     - below 1.0's
     - 3.33 / 3.38 mW
     - **3.65 / 3.90 mW (miss)**
     - **3.70 / 3.94 mW (miss)**
   * - Routed cells, taps and fill aside
     - below 1.0's
     - 55,621 / 58,200
     - 53,764 / 55,432: met
     - 54,022 / 55,689: met
   * - Setup slack, worst over corners and modes
     - no less than 1.0's
     - +15.9 / +9.2 ps
     - +17.3 / +19.1 ps: met
     - +25.4 / +22.3 ps: met
   * - Hold slack, worst over corners and modes
     - no less than 1.0's
     - +4.1 / +1.4 ps
     - +7.2 / +6.6 ps: met
     - +4.6 / +6.3 ps: met
   * - ``clk`` less ``axi_clk``, mean, slow / fast
     - phase kept at the port registers
     - -15.6 / -19.9 (base, tree stage)
     - -3.2 / -10.5 (base) and -12.2 / -18.2 (revision)
     - 18.0 / 4.3 (base) and -12.2 / -14.9 (revision)

Three targets are missed on both revisions of release 1.1, and they stand
in ``signoff/pending`` under keys of their own with their best figures,
attempts and causes:

.. list-table::
   :header-rows: 1

   * - Key
     - Release 1.1 (run 019)
     - Target
   * - ``clock_spread``
     - 84.1 / 138.1 ps
     - 60 ps
   * - ``clock_power``
     - 97.14 / 96.97 mW total, 3.65 / 3.90 mW clock
     - below 1.0's
   * - ``sram_lead``
     - one base SRAM and three revision SRAMs under 30 ps on the final
       layouts
     - 30 to 70 ps

The spread comes mostly from one wide branch, bank 0's column write branch.
Its routed tree levels take 67 to 97 ps each, and the tree stage's balancing,
done on placement estimates, put delay cells in front of it. No routed stage
rebalances the branches or the SRAM leads (run 019's record, section Where
the spread comes from). Clock and total power rose by 0.3 to 0.5 mW, and the
cause is not traced cell by cell. The review finding DR-29 (transfer rule
between the clocks) is also open. Chip integration's view of the latency
and drop of release 1.1 is in the integration notes, sections Clock latency
and Power.

Release procedure
-----------------

A release is made in three steps on one checkout and build:

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty
   build folder. It builds both revisions and judges both.
#. ``signoff run CONFIG --release --out build/signoff/release_NAME`` on the
   same checkout and build, for ``signoff/derbylite_ra.toml`` and
   ``signoff/derbylite_ra_ecc.toml``.
#. Commit ``runs/signoff.csv``.

The command refuses ``--record`` and ``--release`` in one run. It also fails
a pending row under which nothing fails any more, so such a row must be
removed before ``--record`` (run 019).

Releases 1.2 and 1.1 are built from their tags the same way: ``git
checkout v1.2`` or ``v1.1`` in a clean clone, an empty build folder, then
the procedure above. Metal revision 1 of release 1.2's layouts, which was
not released, builds at commit b4a7511 with that commit's procedure (its
``make signoff`` builds release 1.2 and both metal revisions). Release 1.0
stays buildable from its tag, which stands on d35e1ae (run 015's record,
``runs/signoff.csv`` and the README of that release): ``git checkout v1.0``
in a clean clone, an empty build folder, then the release procedure of that
commit's README (``make signoff SIGNOFF_ARGS=--record``, then ``signoff run``
with ``--release`` on each configuration). Its flow files, scan stitching
and clock tree are those of run 015.

Revision with ECC allowance
---------------------------

With ``CTRL.ECC`` set, a single-bit fail alone in its 128-bit codeword takes
no spare, since the device corrects it. The rules (DR-20 to DR-24 of the
design review) are in the specification, section Revision with ECC
allowance, and the fail stream order that both revisions need is in the
interface document, section Order of the fail stream.

The revision is a late change. Its RTL, model and bench changes are patches
in ``eco/ecc/``, which ``make ecc-src`` applies to a copy of the sources in
``build/ecc/src``, so the base's files are unchanged. Its bench is made of
the base's bench runs that still apply and four new runs (``ecc_review``,
``ecc_stalls``, ``ecc_random``, ``ecc_workload``). ``REVISION=ecc`` builds it
with the base's flow scripts on the same frozen core, and
``signoff/derbylite_ra_ecc.toml`` judges it with the same locked limits, its
own workload and a ``[frozen]`` table that compares its outline, pins and
pin order with the base's final database.

The revision needs 1.9% more logic than the base (46,611 synthesized cells
against 45,744 in release 1.2), not the 8% that the requirements expected.
The revision's flow setting is 52%, and the floorplan check holds it to 54%
in the frozen outline (specification, section Floorplan).

RTL freeze
----------

The RTL is frozen at commit e9a09dd, after the changes that the second
review of the plan called for (DR-15 to DR-19). The freeze fixes the outline
of both revisions: die 74.79 x 356.40 um (26,655 um2) and core 70.47 x
352.08 um (24,811 um2), with the 14 SRAMs at the places that
``flow/scripts/macro_place.tcl`` gives them. The flow takes this core size
as given (``FLOW_CORE_SIZE``). A later RTL change needs a reason from a
report, a review or a failing test. None has been needed, since the bank
registers that run 010 keeps apart are kept by a synthesis setting.

Make targets
------------

The README lists the targets briefly. The flow and check targets write the
following, in ``build/flow`` for the base and in ``build/ecc/flow`` with
``REVISION=ecc``. Stages rerun only when the content of their inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make bench``
     - ``signoff run --only lock,design,bench``
   * - ``make mutants``, ``make coverage``
     - those checks alone
   * - ``make four-state``, ``make four-state-bad``
     - Icarus run with no output unknown after reset, and the same run
       without resets, which must fail
   * - ``make synth``, ``make floorplan``, ``make place-global``,
       ``make place``
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_place_global.odb``,
       ``3_place.odb``
   * - ``make scan-shift``, ``make scan-shift-bad``,
       ``make scan-enable-bad``
     - every scan chain shifted in the placed netlist with a capture edge
       between clock stops, the same run with ``scan_en`` low, and a run that
       changes ``scan_en`` 1 ns ahead of a running edge (both must fail)
   * - ``make check-floorplan``, ``make check-floorplan-bad``,
       ``make check-places-bad``
     - floorplan and scan targets on the placed database, the spoiled case,
       and the comparison of outline, macro places and pins against a
       reference with one pin moved
   * - ``make early``
     - ``signoff run --early`` on ``build/flow/3_place.odb``
   * - ``make cts``, ``make route-global``, ``make route``, ``make eco``,
       ``make final``
     - ``4_cts_tree.odb`` and ``4_cts.odb``, ``5_1_grt.odb``,
       ``5_2_route.odb``, the three ECO rounds ``5_3_eco.odb`` to
       ``5_5_eco.odb``, ``6_final.odb`` and ``6_final.gds``
   * - ``make views``
     - GDS, abstract LEF, Liberty at both corners, netlist, SPEF and the SDC
       of each mode in ``build/flow/views`` (integration notes, section
       Hand-off views)
   * - ``make picture``
     - ``build/flow/reports/3_place.png``, with ``PICTURE_STAGE=6_final``
       the routed layout, and with ``REVISION=ecc`` the revision's
   * - ``make clock-picture``
     - ``build/flow/reports/4_cts_tree_clock.png``: the trunk, section taps,
       tap buffers, branch roots and SRAM drivers of the tree stage
   * - ``make clock-report``, ``make clock-report-bad``
     - the clock report of the final layout against
       ``flow/clock_targets.tcl`` (insertion, spread, hold buffers, SRAM
       clock pin slew and lead, standard cells) in
       ``build/flow/reports/clock_report.txt``, and the same layout with
       three delay cells on one register's clock pin, which it must reject
   * - ``make stage-figures``, ``make stage-compare``,
       ``make stage-compare-bad``
     - each stage's figures of the build (cells, area, mirrored cells, the
       place and net sums, slack at both corners, and a sum over the
       synthesized netlist without its source positions) in
       ``build/flow/reports/stage_figures.txt`` (``scripts/stage_figures.py``),
       their comparison with an earlier build's figures
       (``STAGE_REFERENCE``, by default ``runs/stages-base.txt`` or
       ``runs/stages-ecc.txt``), which names the first stage that parts and
       the figure, and a comparison with a copy that has one place sum
       changed, which must fail
   * - ``make ecc-src``, ``make ecc-bench``
     - the revision's sources in ``build/ecc/src``, and its lock, design and
       bench checks
   * - ``REVISION=ecc`` with any flow target
     - the same stage for the revision, in ``build/ecc/flow``
   * - ``make signoff``
     - the flows of both revisions to GDS and their views side by side, the
       base's whole sign-off run and the project's own scripts on its final
       layout while the revision's flow runs, then the same for the revision
       (scan shift, floorplan check with routed utilization and, for the
       revision, the base's outline, macro places and pins, four-state run,
       clock report and its failing case), and ``SIGNOFF_ARGS=--record``
       renews ``runs/signoff.csv``

Each ECO round takes out the wires of every net but the supplies and routes
the whole block again within the round's global routes
(``FLOW_ECO_ALL_WIRES=1``, the default). The second and third rounds add
useful skew at clock gates where hold allows, and a round fails on any
routing violation. With ``FLOW_ECO_ALL_WIRES=0`` a round takes out only the
changed nets' wires, and when the router stops on ``DRT-1231`` it runs once
more from its input with every wire taken out, keeping the first try's log.
Each stage's report in ``build/flow/reports`` carries sums over every
instance's place and every net, with the listings beside them, for comparing
two builds.

Test command
------------

``make test`` is the test command that CI runs (``.ci/run`` calls it). It
runs two lanes side by side. One holds the lock, design and bench checks,
mutants and coverage, with the four-state run and the transfer run, each
with its failing case. The other runs the flow through detailed placement,
the floorplan check on the placed database, on a spoiled copy, against a
reference with a moved pin and on a copy without one spare group and with a
moved spare cell (all three of which it must reject), the scan shift of the placed netlist with
its two failing cases, and ``signoff run --early`` on the placed database.
Each step's log goes to ``build/test/`` and is printed, with the step's
time, when both lanes have ended.

CI and dry runs of ``.ci/run`` on a clean clone gave these times:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Conditions
     - Result
   * - 6ea4fc0
     - CI, with the steps one after another and without coverage
     - passed in 1,997 s
   * - defe6c4
     - dry run with the two lanes, empty ``HOME``, while run 015's flow used
       the machine's other cores
     - "test: 12 passed, 0 failed" in 15 minutes 44 seconds, the longer
       lane 944 s (bench 256 s, mutants 379 s, coverage 306 s)
   * - 22cf521
     - second dry run, the machine otherwise idle
     - "test: 12 passed, 0 failed" in 16 minutes 27 seconds, the longer
       lane 985 s (bench 299 s, mutants 370 s, coverage 315 s)
   * - d987459
     - dry run with the chains stitched branch by branch, empty ``HOME``,
       while run 016's flows used the machine
     - "test: 12 passed, 0 failed" in 17 minutes 51 seconds
   * - 757fb30
     - dry run of release 1.1's documents, empty ``HOME``
     - "test: 12 passed, 0 failed" in 13 minutes 19 seconds
   * - 9f618a3
     - dry run with release 1.2's checks, empty ``HOME``, while run 020's
       flows used the machine
     - "test: 14 passed, 1 failed" in 737 s: the floorplan check's failing
       case stopped on a dont_touch spare cell (fixed in 93526b1)
   * - b09213b
     - dry run, empty ``HOME``, while run 020's flows used the machine
     - "test: 15 passed, 0 failed" in 849 s
   * - b52e1d1 (v1.2)
     - dry run, empty ``HOME``, after run 020's release checks
     - "test: 15 passed, 0 failed" in 733 s

Known weaknesses
----------------

The following weaknesses are listed for the next revision of the flow.

* The spread over the register clock pins grows from 62.5 and 69.6 ps at
  the tree stage to 82.4 and 101.1 ps on the final layouts (run 020; 84.1
  and 138.1 ps in run 019). The tree stage balances branches on placement
  estimates and no routed stage rebalances them, so wide branches (bank 0's
  column write branch in run 019) end up to 100 ps after the body. The same
  holds for the SRAM leads, which met 30 ps in run 020 but are not adjusted
  once routed. The base's worst hold path in run 020 (+4.6 ps) runs between
  two bank 3 branches 39 ps apart.
* Clock and total power are 0.3 to 0.6 mW above release 1.0's, though the
  hold buffers fell by four fifths. The switching of the x16 and x24 trunk
  and tap drivers, the branch delay cells and the SRAM drivers' delay cells
  has not been weighed cell by cell. The worst static drop of each revision
  sits at clock drivers, within 0.62% in run 020; in the base it is now a
  tap driver copy at the centre tap, where the copies stand side by side.
* The tree stage's hold repair can put a delay cell on a path that is short
  of setup once routed. In runs 019 and 020 a cell of 96 to 121 ps on a
  bank 0 register's output set the revision's worst path at global routing
  (-16.7 and -32.7 ps), which the ECO rounds then repaired.
* The leaf repetition of the tree stage acts on any buffer whose clock pins
  stay over 45 ps, tap buffers included, which it moves to their loads. Tap
  drivers and their copies stay at their tap since release 1.2.
* The spare cells have not been used in a metal-only fix. The delay of a fix
  at the far end of a group's reach and the gain of its hold cell are the
  review's estimates (DR-35, DR-39), and no group reports its distance to
  the nearest free-running and ``axi_clk`` leaves (DR-36).
* The ECO rounds' incremental global routing writes congestion reports named
  after the command (``global_route -start_incremental``) in the checkout's
  top folder (run 020).
* A clean build of release 1.0's files did not always repeat itself (one
  cell mirrored differently by ``optimize_mirroring``, runs 013 and 015).
  Release 1.1's tree stage does not run that step, and its three clean
  builds repeated each other as far as each went.
* ``DRT-1231`` (a pin without access point on a scan enable pin that the
  round did not change) stopped every incremental ECO round of run 018. The
  rounds now take out every wire, which costs about 18 minutes of detailed
  routing a round and moves every net's route.
* Two mutants survive and are argued equivalent in the bench
  (``u_bank3.clear_request`` during initialization, and the count tree's
  at-least-9 term).
* The bench holds 12 runs, the most that ``signoff`` takes, so the
  revision's bench leaves out the base's ``workload``, ``solo`` and three
  ``random`` seeds.

Repository contents
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, design review, integration notes, release
       notes
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``sram/``
     - simulation models of the four SRAM macros
   * - ``model/``
     - reference model
   * - ``tb/``
     - top-level testbench, model self-check, unit benches, four-state and
       scan shift benches, clock gate models
   * - ``flow/``
     - ORFS synthesis settings, constraints by mode, the project's OpenROAD
       stages
   * - ``scripts/``
     - floorplan check, clock report, scan netlist, layout and clock
       pictures
   * - ``signoff/``
     - locked limits, configuration, open items
   * - ``runs/``
     - run table and run records
   * - ``eco/ecc/``
     - the revision with ECC allowance as patches to the RTL, model and
       bench, and its bench runs
   * - ``tests/cases/``
     - the spoiled floorplan and the moved pin for the floorplan check, and
       the spoiled clock for the clock report
