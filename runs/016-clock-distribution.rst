Run 016: clock distribution designed from the floorplan
=======================================================

Release 1.0 built the clock tree from one tap at mid-height, so every
register was clocked through the tree builder's own H-tree across the whole
strip. At the tree stage of run 015 that gave ``clk`` 550 ps of mean
insertion and 71 ps of register spread at the slow corner (the clock report,
on placement estimates), 140 ps of clock slew at an SRAM clock pin at the
typical corner, and 2,540 hold buffers for 2,541 hold endpoints. This run
replaces the tree stage with the distribution that the specification now
gives (section Clocking), judges each version at the tree stage of the base
from the same placement, and then takes both revisions through routing, the
ECO rounds and sign-off.

The tools were OpenROAD 26Q2 and signoff 1.6d on 15 cores, every OpenROAD
stage at 8 threads. The tree-stage attempts ran from run 015's placed
database; the full run is commit 67faf7d from the floorplan on.

Tree stage
----------

Each attempt was judged on the tree stage's own report
(``4_cts_clock.rpt``) and, for the last ones, on hold repair.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Attempt
     - What the reports showed
     - Outcome
   * - A. Clock gates moved to their section's tap, each tap one net
     - The centre tap drove 152 gate clock pins, 427 fF, with 402.7 ps of
       slew, and each gate took 179 ps. The latest branch arrived at 680 ps,
       and balancing put in 1,077 delay cells.
     - Dropped
   * - B. Gates at the centre of their registers, tap buffers of up to eight
       roots, a root buffer for each unit's free registers, four trunk
       stages and three branch stages
     - Taps at 281 ps (north and south) and 270 ps (centre). Branch means
       from 387 to 512 ps before balancing, 529 delay cells.
     - Kept, trunk shortened
   * - C. The tree builder on the tap nets, gates and free registers as its
       sinks
     - The tree builder split each tap into a gate tree and a register tree
       (``CTS-0011``), and the centre's 869 free registers arrived at 416 ps
       against 470 to 533 ps for the gated branches. Free registers on the
       tap cannot be delayed alone.
     - Dropped
   * - D. B with three trunk stages and two branch stages, balanced with the
       kit's delay cells (HB4, HB1)
     - Taps at 262 ps and 249 ps. Branches balanced to 478 to 512 ps at the
       slow corner, but the delay cells scale more between corners than the
       tree: at the fast corner a scan link from a padded south branch to
       ``u_bank3.held_mask[27]`` saw its capture clock 57 ps after its
       launch clock (-21.8 ps of hold). 2,585 hold endpoints.
     - Pads changed to BUFx4 and BUFx2
   * - E. D balanced with BUFx4 and BUFx2
     - 3,324 hold endpoints. Of the 1,522 under 0 ps at the fast corner,
       1,359 were scan inputs, and for 953 of those the capture clock
       arrived within 0 to 10 ps of the launch clock: the links failed on
       the derate of two separate clock paths, not on skew.
     - Scan stitching changed
   * - F. E with the chains stitched branch by branch
     - 271 hold endpoints, 252 hold buffers, none on an SRAM input.
     - Kept

Lines of attempt E's hold analysis and of F's tree stage::

  kinds D 144 SI 1359 sram 19
  SI skew -10 278
  SI skew 0 953
  SI skew 10 118
  clock_tree: latest branch at 488.6 ps, 543 delay cells on branch roots
  [INFO RSZ-0046] Found 271 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 252 hold buffers.

The scan chains keep their bands of the strip, but within a band the
flip-flops of one clock gate, or the free flip-flops of one unit, now follow
each other, and branches follow each other from north to south. A link
inside a branch shares its clock path down to the branch's tree, where
common path pessimism removes the derate. The flow lane of ``make test``
passed on the new placement (floorplan checks, the scan shift of the placed
netlist through 8 chains of 1,119 or 1,120 flip-flops with its two failing
cases, and ``signoff run --early``).

.. list-table:: Base, tree stage (clock report on placement estimates, slow corner unless marked)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 015)
     - Run 016
   * - ``clk`` insertion, mean (min to max)
     - 550.4 (529.3 to 600.4)
     - 501.3 (483.3 to 530.9)
   * - ``clk`` spread over registers
     - 71.1
     - 47.6
   * - ``clk`` insertion at the fast corner, mean (min to max)
     - 287.6 (275.4 to 315.9)
     - 258.2 (243.9 to 282.9)
   * - ``clk`` less ``axi_clk``, slow / fast
     - -15.6 / -19.9
     - +0.5 / -6.9
   * - SRAM clock pin slew at the typical corner, worst
     - 140.1
     - 29.5
   * - Hold endpoints / hold buffers at the tree stage
     - 2,541 / 2,540
     - 271 / 252
   * - Cells after the tree stage (taps included)
     - 58,216
     - 56,529

Repeatability
-------------

The base's tree stage was built twice from the same placed database. The
tree itself (``4_cts_tree``) came out identical in both builds, placement
and nets alike. After hold repair the netlists were again identical, but
one cell (``_51570_``) stood in R180 in one build and MX in the other::

  [INFO DPL-0020] Mirrored 17737 instances
  [INFO DPL-0021] HPWL before          418494.1 u
  [INFO DPL-0020] Mirrored 17738 instances
  [INFO DPL-0021] HPWL before          418494.1 u

This is the parting of runs 013 and 015 (19,255 and 19,256 instances
mirrored). The wire length before ``optimize_mirroring`` was the same to
0.1 um, so the step itself decided one cell differently. Run alone on the
tree-stage database in fresh sessions it gave the same result three times at
8 threads and twice at 1 thread, so the outcome seems to depend on the
session's history rather than the thread count; that was not traced further.
The tree stage no longer runs ``optimize_mirroring`` after hold repair,
which costs about 1.1% of wire length at that point (418.5 against 413.8 mm
of HPWL). Detailed placement still runs it once, and its stage reports now
carry sums over every instance's place and every net, with the listings
beside them, so that the next clean build can be compared with this one
stage by stage.

Full run
--------

Both revisions were then built from the floorplan on, with ``make views``
and ``REVISION=ecc`` side by side at 8 threads each, on the cached
synthesis of run 015 (same content). The base's tree stage ran twice from
the same placement (above); the second build is the one carried on.

.. list-table:: Stage figures of run 016 (flow's own reports; slow-corner setup, fast-corner hold)
   :header-rows: 1

   * - Stage
     - Base cells
     - Base setup / hold ps
     - Revision cells
     - Revision setup / hold ps
   * - Tree, repaired (``4_cts``)
     - 56,529
     - +38.6 / +4.1
     - 57,615
     - +8.3 / +4.7
   * - Global route, repaired (``5_1_grt``)
     - 56,955
     - +5.4 / +4.6
     - 59,008
     - -7.7 / +4.7
   * - Detailed route, extracted (``5_2_route``)
     - 56,955
     - -4.3 / -3.3
     - 59,008
     - -28.9 / -7.1
   * - First ECO round (``5_3_eco``)
     - stopped (below)
     -
     - 59,147
     - -14.1 / -5.9
   * - Second ECO round (``5_4_eco``)
     -
     -
     - 59,200
     - +6.1 / -3.0
   * - Third ECO round (``5_5_eco``)
     -
     -
     - 59,203
     - +6.1 / +4.0
   * - Final (``6_final``, filled and extracted)
     -
     -
     - 59,203 (211,696 with fill)
     - +6.1 / +4.0

Global routing overflowed nowhere (base: 30.4% of the capacity, 573,027 um
of wire), and detailed routing ended with no violation in either revision.
Hold repair at the tree stage found 271 endpoints in the base and 314 in the
revision, and at global route 236 and 663. Release 1.0 counted 2,541 at its
base's tree stage.

The base's first ECO round stopped in detailed routing::

  [ERROR DRT-1231] Pin gen_solver\[0\].u_solver.gen_fifo\[11\].entry_q\[12\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 104 DRT-1231

A probe of the round's database before routing found the flop, every cell
within 2 um of it in its row and the rows beside it, and its net unchanged
by the round. Taking out the wires of the changed cells' neighbours
(commit 9afa9c8) did not help: the router stopped on the same pin. The
round then read the pin back from its log, took out that instance's wires
and routed again in the same session (commit 275e5e8). The second routing
started over with 18,745 violations, as a whole detailed route does, and
ended after 64 iterations with 1,630 (738 shorts, 590 end-of-line keep-outs,
129 metal spacing), spread over the block, so the retry was taken out again
(commit 317c7ad) and a stop on that error fails the round. The round wrote
its database with those violations (setup +4.6 ps, hold -15.3 ps at the fast
corner), because the ECO rounds count routing violations without failing on
them. The base's flow was stopped there, in its second round, to leave the
cores to the revision. The revision's rounds did not meet the error.

The revision's ECO rounds needed all three: the first left -14.1 ps of
setup, the second -3.0 ps of hold after its routing, and the third changed
14 cells. Useful skew acted nowhere: in the second round it tried three
gates and took each cell out again, since hold into their registers would
have stood under its 10 ps margin (``u_ingress.u_word_gate``: -5.0 ps). Its
reference delay came from timing the cell in place, because no BUFx4 drives
a gate alone in this tree (the last balancing cell before a gate is often a
BUFx2).

Revision: final layout
----------------------

The clock report on the revision's final layout with its SPEF
(``make clock-report REVISION=ecc`` as a command, 2 threads)::

  clk insertion_mean_ss_ps 549.6 target 515 FAIL
  clk insertion_min_ss_ps 524.2
  clk insertion_max_ss_ps 687.7
  clk_minus_axi_clk mean_ss_ps -16.4
  clk spread_ss_ps 163.5 target 60 FAIL
  hold_buffers total 1523 target 2193 PASS
  sram clock_slew_tt_worst_ps 31.0 target 60 PASS
  register clock_slew_tt_worst_ps 44.3
  standard_cells 55962 target below 58200 PASS

Three SRAM leads missed the 30 to 70 ps window (bank 0's column and row
RAMs 127.1 and 93.3 ps, bank 1's row RAM 94.1 ps); the other eleven lay
between 33.4 and 67.1 ps.

8,169 of the 9,019 ``clk`` registers arrive within 520 to 560 ps, and the
spread comes from a tail of about 850 registers up to 688 ps. The latest,
``u_bank0.write_row_address[6]``, shows two causes that arose after the tree
stage::

  31.6 1491.9 ^ clk_north_tap_0/Y (BUFx24_ASAP7_75t_L)
  84.2 1576.1 ^ i_branch_delay4142/Y (BUFx2_ASAP7_75t_L)
  25.9 1602.0 ^ u_bank0.u_row_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
  ...
  67.0 1734.6 ^ clkbuf_3_0__f_u_bank0.row_write_clk/Y (BUFx24_ASAP7_75t_L)
  42.3 1776.9 ^ clock_split6313/Y (BUFx12_ASAP7_75t_L)

A BUFx2 balancing cell drives the wire from the tap buffer's end to its gate
and takes 84 ps where the tree stage counted about 30, and the ECO rounds'
clock slew repair sized a leaf up and split its pins onto a buffer of their
own, which together add about 110 ps on that branch. Routing also made the
trunk slower than its placement estimate: the clock input takes 76 ps and
each trunk stage 38 to 44 ps (54 and 33 to 38 ps at the tree stage), so the
mean insertion came out 10% over the tree stage's, not the 5% allowed for.

Sign-off of the revision
------------------------

``signoff run signoff/derbylite_ra_ecc.toml -j 12 --only`` with every
layout, logic and timing check but ``frozen`` (its reference is the base's
final layout, which this run did not build); the RTL-level checks (lock,
design, bench, coverage, mutants) were left out, since the revision's
sources are release 1.0's::

  FAIL  clocks       14 of 16 items passed, 766 s
        fail port_skew/func/SS/clk: 0.060183 ns (at most 0.0588), u_bank1.row_word[6]$_DFF_P_/CLK at 0.5744, mean 0.5142; 1 of 244 port registers over
  SIGNOFF FAIL derbylite_ra_ecc (not signed off): 20 passed; failed: clocks; not applicable: antenna; not run: lock, design, bench, coverage, mutants, size, frozen, rebuilt, levels, goals, faults, record

Every other check passed, ``slack``, ``electrical``, ``routing``, ``drc``,
``lvs``, ``power``, ``ir``, ``gatesim``, ``equiv`` and ``rtl`` among them.

.. list-table:: Revision, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 015)
     - Run 016
   * - Setup / hold
     - +9.2 / +1.4 ps
     - +6.1 / +4.0 ps (the flow's final report: +6.1 / +4.0)
   * - Clock latency / clock skew
     - 600.6 / 118.2 ps
     - 531.7 / 153.9 ps
   * - Clock pin slew
     - 40.7 ps
     - 44.3 ps
   * - Power / clock power
     - 96.4 / 3.38 mW
     - 97.2 / 4.16 mW
   * - Static drop
     - 0.43% and 0.46%
     - 0.52% (3.7 mV)

The flow's final report and sign-off now agree on setup and hold to the
0.1 ps. Setup margin is smaller than release 1.0's (+6.1 against +9.2 ps),
so the revision would not meet the job's bar of margins no smaller than
1.0's even with ``clocks`` passing. Power rose: the balancing cells, about
540 BUFx4 and BUFx2 in front of the branch roots, switch every cycle ahead of
the clock gates, and they outweigh the hold buffers saved, which switch at
data activity.

What was not run or not met
---------------------------

* The base has no final layout from this run: its first ECO round stopped
  on ``DRT-1231`` (above). It has no sign-off, clock report on a final
  layout or power figure on the new distribution.
* The revision's ``frozen`` check and its floorplan check against the base
  were not run, since they compare with the base's final layout. Its bench,
  coverage and mutants were not rerun (its sources are release 1.0's).
* Insertion, spread and three SRAM leads miss their targets on the
  revision's final layout; the causes are above.
* Release 1.1 is not made.
* The fixes that the causes point to, for the next build: the first trunk
  stage at the clock pin, so that the pin's driver sees a short wire; the
  centre branch as long as the north and south ones, so that the taps match
  at every corner and after routing rather than through balancing cells;
  balancing cells placed at the driver's end and no weaker than BUFx4; the
  tree's leaves sized against the routed slew at the tree stage, so that the
  ECO rounds need no clock slew repair; a spacing rule on the trunk nets
  (DR-28); and a way through ``DRT-1231`` in the ECO rounds.
