Run 019: the release build with every wire out in the ECO rounds
================================================================

Run 018 was the release build of the second version of the clock
distribution. It repeated run 017's figures stage by stage through global
routing and the base's detailed routing, but every incremental ECO try
stopped on ``DRT-1231`` about 28 minutes in, on the scan enable pin of a
flop that the round had not changed, and the build could not reach
sign-off in its session. This run is the next release build: one
``make signoff`` of both revisions from a clean checkout with an empty
build folder. A first start on 35e5c09 was stopped at global routing to
take in the fix of the SRAM drivers' feed, judged at the tree stage on
that start's placement (below), and the release build proper runs on
61420c9.

The changes
-----------

ECO routing
~~~~~~~~~~~

The first flow change from run 018's build is the ECO rounds' routing
(``eco_run`` in ``flow/flow.mk``, ``ECO_ALL_WIRES`` in
``flow/scripts/eco_route.tcl``): each round now takes out the wires of
every net but the supplies from its first try and routes the whole block
again within the round's global routes (``FLOW_ECO_ALL_WIRES=1``, part of
the rounds' stamps). In run 018 that way passed pin access on the
revision's first round, where three incremental tries had stopped, and
saves one try of about 28 minutes a round. The repair before routing is
unchanged. A stop on ``DRT-1231`` with every wire out fails the round.

SRAM drivers' feed
~~~~~~~~~~~~~~~~~~

Run 018 traced the miss of ``gen_cluster[1]``'s SRAM lead (21.2 ps in the
base, against 30 to 70 ps) to its driver's feed, a copy of the centre tap's
driver that the leaf repetition had moved 57 um north of the tap, and to
arrivals read after each delay cell without the new nets' parasitics. The
tree stage (``flow/scripts/clock_tree.tcl``, section srams) now hangs each
SRAM driver on the tap driver that stands nearest its section's tap (the
fewest loads among those within 5 um of the nearest), and estimates
parasitics after connecting the driver and after each delay cell before it
reads the SRAM's arrival. Its lines in ``4_cts_clock.rpt`` name the feed and
its distance from the tap.

It was judged on the base's tree stage, run from the first start's
``3_place.odb`` in a copy of the build with the change, against that start's
own tree stage (equal to run 018's); the clock report
(``scripts/clock_report.tcl``) read both ``4_cts.odb`` on placement
estimates:

.. list-table:: Base tree stage (``4_cts``), SRAM feed before and after
   :header-rows: 1

   * - Figure
     - 35e5c09 (as run 018)
     - 61420c9
   * - Cells
     - 56,418
     - 56,366
   * - Hold buffers
     - 385
     - 327
   * - Setup / hold slow / hold fast, ps
     - +31.2 / +10.0 / +4.9
     - +30.1 / +13.0 / +4.9
   * - ``clk`` insertion mean, spread, ps
     - 428.6, 55.7
     - 431.0, 56.1
   * - SRAM lead, least and most, ps (clock report)
     - 21.2 (``gen_cluster[1]``, miss)
     - 37.2 (``u_bank1.u_column_ram``) to 59.6 (``gen_cluster[1]``)
   * - SRAM clock pin slew, worst, typical corner, ps
     - 29.3
     - 29.5
   * - Clock report targets missed
     - 1
     - 0

Each SRAM's feed now stands 0.7 to 3.1 um from its tap
(``gen_cluster[1]``: ``clk_centre_copy_1_net``, 1.9 um). The stage's own
lead figures now agree with the clock report's within 7.6 ps (``u_bank1.u_column_ram``), where the
stage read 47.8 ps for ``gen_cluster[1]`` and the report 21.2 before
(the remaining gap is the detailed placement and repair after the SRAM
section, which the report sees and the stage's line does not). The
revision's tree stage was not run with the change before the release
build.

The tools were OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d, on 15 cores and
47 GB, with every OpenROAD stage pinned to 8 threads and the two revisions'
flows side by side.

The run
-------

``make signoff SIGNOFF_ARGS=--record JOBS=14`` started at 17:56 UTC on a
clean clone of 35e5c09 in an empty build folder under ``/var/cache``, with
an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and ``TMPDIR`` set. It reached the tree stage of both
revisions and the base's global routing, and was stopped at 18:17 for the
SRAM feed change. ``make stage-compare`` on it against run 018's figures
(``runs/stages-base.txt``, ``runs/stages-ecc.txt``)::

  base:     stage_figures: 8 stages equal        (through 5_1_grt)
  revision: stage_figures: 7 stages equal        (through 5_1_grt_routed)

so a third clean build of the same flow files repeated the two before it,
place for place and net for net, as far as it went.

The release build proper, ``make signoff SIGNOFF_ARGS=--record JOBS=14``
on a clean clone of 61420c9 in an empty build folder with the same
environment, started at 18:20 UTC.

Tree stage
----------

The release build's base tree stage equals the trial's above, report for
report (``4_cts.rpt`` identical: 56,366 cells, places sum acc77fb2...). The base wrote it 16 minutes after the start and the revision 17. The clock report on both
``4_cts.odb`` (placement estimates):

.. list-table:: Clock report on ``4_cts.odb``, slow corner unless marked
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - Target
   * - ``clk`` insertion, mean
     - 431.0
     - 441.5
     - 475
   * - Spread over register clock pins
     - 56.1
     - 66.6 (miss)
     - 60
   * - ``clk`` less ``axi_clk``, mean, slow
     - +3.9
     - +9.6
     - phase kept
   * - Hold buffers
     - 327
     - 438
     - 1,497 / 2,193 on the final layout
   * - SRAM lead over its input registers, least to most
     - 37.2 to 59.6
     - 39.4 to 64.7
     - 30 to 70
   * - Standard cells, taps aside
     - 53,125
     - 54,277
     - 55,621 / 58,200 routed
   * - Targets missed
     - 0
     - 1
     -

The revision's spread is where run 018 left it (66.6 ps): the fix moved
only the SRAM drivers.

Global and detailed routing
---------------------------

Global routing ended at 18:51 (base) and 18:58 (revision), detailed
routing at 19:12 and 19:22: 7 passes in both, 17 minutes 35 seconds at
10.7 GB peak for the base (17,568, 2,569, 1,926, 34, 4, 4 and 0
violations) and 19 minutes 55 seconds at 12.3 GB for the revision (19,096
to 0), about half of run 018's times, whose routing shared the machine with
the other revision's ECO tries.

.. list-table:: Slow-corner setup, hold at both corners (ps), against run 018
   :header-rows: 1

   * - Stage
     - Base, run 018
     - Base, run 019
     - Revision, run 018
     - Revision, run 019
   * - Global routing (``5_1_grt``): cells, hold buffers
     - 56,995, 393
     - 56,883, 330
     - 58,330, 111
     - 58,446, 126
   * - Global routing: setup / hold slow / hold fast
     - +26.4 / - / +4.6
     - +25.3 / +14.6 / +3.9
     - +3.0 / - / +3.7
     - -16.7 / +10.1 / -2.1
   * - Detailed routing (``5_2_route``), extracted
     - +7.3 / -4.6 / -3.4
     - -10.8 / +14.5 / +1.3
     - -1.0 / +10.6 / +3.9
     - -14.8 / +7.2 / +2.6

The revision's global routing ends 19.7 ps of setup below run 018's. Its
worst path there runs from ``u_bank0.held_mask[22]`` to
``u_bank0.result_stored[59]`` through a 95.8 ps delay cell
(``hold5141``, HB4xp67) that hold repair put on the start register's
output at the tree stage, where placement estimates gave the path room for
it; on routed estimates before repair (``5_1_grt_routed``) the same bank's
compare paths read -197.2 ps with 224 to 244 ps slews on two long nets,
which repair brought to -16.7 ps. Detailed routing leaves the same path
worst at -14.8 ps (TNS -58.3 ps). The base's worst path after detailed
routing is in the matcher (``gen_tree[0].any[2]`` to ``row_match_q[58]``,
-10.8 ps). The ECO rounds repair setup towards 22 ps and hold towards 7 ps
(``flow/scripts/eco.tcl``).

The base's first ECO round: a taken name
----------------------------------------

The base's first ECO round (``5_3_eco``) stopped at 19:27, eight minutes
in, before its routing::

  clock_slew: clkbuf_leaf_7_clk_free_10_net BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 51.1 ps
  clock_slew: clkbuf_3_4_0_u_bank3.u_word_gate.gclk BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 56.4 ps
  eco: 2 clock drivers sized up
  Error: eco.tcl, 60 invalid command name "NULL"

Line 60 is the leaf repetition (``clone_clock_leaves`` in
``flow/scripts/clock_split.tcl``), which named each copy of a leaf
``LEAF_copy_N`` with N its group. The tree stage had already repeated ten
leaves under those names, and when an ECO round repeats one of them again,
``odb::dbInst_create`` refuses the taken name and returns ``NULL``. Copies
now take the next free number for both the instance and its net
(7a1e027); names at the tree stage, where no copy exists before, are
unchanged, so the tree stage's output is the same.

A probe ran the round's first steps with the fixed procedure on the same
``5_2_route.odb`` and parasitics; the leaf that had stopped the round is
bank 0's row write leaf, whose copy ``_copy_1`` the tree stage had made::

  clock_split: leaf clkbuf_3_1__f_u_bank0.row_write_clk at 50.9 ps drives 2 pins over 60.5 um, repeated in 2
  clock_split: leaf clkbuf_3_4_0_u_bank3.u_word_gate.gclk at 54.4 ps drives 9 pins over 62.4 um, repeated in 3

and the new copy took ``clkbuf_3_1__f_u_bank0.row_write_clk_copy_3``, after
the tree stage's ``_copy_1`` and ``_copy_2``.

Since ``clock_split.tcl`` is an input of the tree stage, the fix starts
both revisions again from the tree stage, and the release build was
started again from a clean clone of 7a1e027 at 19:30 UTC. The revision's
first round of 61420c9, which had passed the leaf repetition (one leaf,
``clkbuf_3_7__f_clk_free_4_net``, repeated in 3), was left to run to
learn how a round with every wire out ends.

The revision's first ECO round with every wire out (61420c9)
-------------------------------------------------------------

The revision's first round of the first release start ran to its end:
repair to +23.1 ps of setup on estimates (15 cells resized), 99 hold
buffers for 100 endpoints, then every wire out::

  eco: 380 cells added, resized or moved, 56329 nets routed again, 1866 of them beside those cells, 53953 on instances without pin access before or, after such a try, on every other net
  [INFO DRT-0199]   Number of violations = 18997.
  [INFO DRT-0199]   Number of violations = 3030.
  ...
  [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 18 minutes 10 seconds at 13.0 GB peak with no
``DRT-1231``, and the whole round 27 minutes (19:22 to 19:49), against
about 28 minutes for each incremental try of run 018 that stopped. On its
extracted parasitics: 58,579 cells, setup +13.1 ps (from -14.8), hold
+14.3 ps (slow) and +1.4 ps (fast), no clock pin over 50 ps (worst 44.4 ps
at ``gen_cluster[1]``'s SRAM), no routing violation.

The restarted build's tree stages equal those of 61420c9, report for report
(``4_cts.rpt`` of both revisions identical), as the fix of the copy names
meant them to.

ECO rounds of the release build (7a1e027)
-----------------------------------------

Both revisions' global and detailed routing repeated those of 61420c9
(``5_1_grt.rpt`` and ``5_2_route.rpt`` identical), and both closed their ECO
stage in two rounds: the third round's input met release 1.0's margins (16
and 4.5 ps) and the clock pin limit, so it wrote its input out unchanged.
Every round took out every wire, and none stopped on ``DRT-1231``.

.. list-table:: ECO rounds (slow-corner setup, hold at both corners, ps)
   :header-rows: 1

   * - Stage
     - Base
     - Revision
   * - Detailed routing (``5_2_route``)
     - 56,883 cells; -10.8 / +14.5 / +1.3
     - 58,446 cells; -14.8 / +7.2 / +2.6
   * - First round (``5_3_eco``)
     - 56,995; +22.7 / +15.2 / +4.3; 84 hold buffers, 274 cells changed,
       2 clock drivers sized, 3 leaves repeated, 1 clock buffer; ended 20:49
     - 58,579; +13.1 / +14.3 / +1.4; 99 hold buffers, 380 cells changed;
       ended 21:02
   * - Second round (``5_4_eco``)
     - 57,005; +17.3 / +15.3 / +7.2; 10 hold buffers, 22 cells changed;
       ended 21:16
     - 58,673; +19.1 / +14.5 / +6.6; 33 hold buffers, 234 cells changed,
       useful skew removed at one gate (``u_bank3.u_result_gate``); ended
       21:31
   * - Third round (``5_5_eco``)
     - input met the margins, written unchanged
     - input met the margins, written unchanged

The rounds' detailed routing took 18 to 19 minutes each (base first round:
19 minutes 1 second, 12.8 GB peak), and a round about 28 minutes with both
revisions side by side. No register clock pin is over 50 ps at the slow
corner after the second round (worst 48.7 ps in the base, 44.4 ps at
``gen_cluster[1]``'s SRAM in the revision).

Final layouts and sign-off
--------------------------

The base's final layout was written at 21:21 and the revision's at 21:36.
Both went through GDS, views and their own scripts: the scan shift of every
chain in the final netlist (8 passed, 0 failed in both, and both failing
cases failed), the floorplan check (``meets the floorplan and scan
targets``; routed 59.36% and 60.85%, SLVT 16.2% and 16.7%, the revision's
outline, 14 macro places and orientations and every pin equal the base's),
the four-state run (300 of 300 cycles, and the run without resets failed),
and the clock report's failing case (failed, as it must). The clock report
itself failed on both, on the targets below.

``make signoff`` judged the base at 21:26: **SIGNOFF PASS**, 27 passed,
``record`` writing ``runs/signoff.csv``. It judged the revision at 21:52:
SIGNOFF FAIL, 27 passed, ``clocks`` failed on one item::

  fail pending/port_skew/*: nothing fails under the pending row derbylite_ra_ecc:clocks:port_skew/*: remove the row

that is, run 016's port skew miss no longer fails, and a row under which
nothing fails must go. The row was removed (5809d9e, which changes
``signoff/pending`` and documents only; the clone was brought to it), and
the sign-off command was run again on the same build: ``signoff run
signoff/derbylite_ra_ecc.toml --record`` at 22:03, **SIGNOFF PASS**, 28
passed (``frozen`` 3 of 3). Then ``--release`` with an ``--out`` of its
own: the base at 21:46, **SIGNOFF PASS**, 28 passed (``record`` 21 of 21);
the revision at 22:36, **SIGNOFF PASS**, 29 passed (``frozen`` 3 of 3,
``record`` 21 of 21), ended 22:55. ``lock`` is not applicable in the build's
clone, which has no locked set beside it; ``signoff lock`` in the working
checkout gave ``LOCK PASS`` (0 of 19 locked files missing or changed, no
pending row off the locked list).

.. list-table:: Sign-off figures, release 1.0 (run 015) against this run
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Revision 1.0
     - Revision 1.1
   * - Setup slack, worst, ps
     - +15.9
     - +17.3
     - +9.2
     - +19.1
   * - Hold slack, worst, ps
     - +4.1
     - +7.2
     - +1.4
     - +6.6
   * - Clock latency (``clock_latency_ns``), ps
     - 543.0
     - 402.3
     - 600.6
     - 430.7
   * - ``clk`` mean arrival, slow corner, ps
     - 
     - 397.8
     - 
     - 417.7
   * - Clock skew (``clock_skew_ns``), ps
     - 95.1
     - 78.1
     - 118.2
     - 129.1
   * - Register clock slew, worst, ps
     - 42.8
     - 44.7
     - 40.7
     - 39.6
   * - Power on the workload, mW
     - 96.81
     - 97.14
     - 96.43
     - 96.97
   * - Clock power, mW
     - 3.33
     - 3.65
     - 3.38
     - 3.90
   * - Cells, taps and fill aside (``placed_cells``)
     - 55,621
     - 53,764
     - 58,200
     - 55,432
   * - Cell area, um2
     - 8,201.2
     - 8,006.3
     - 8,484.2
     - 8,209.6
   * - Wire length, um
     - 465,165
     - 474,584
     - 485,408
     - 499,565
   * - IR drop, worst rail
     - 0.46%
     - 0.49% (3.4 mV)
     - 0.46%
     - 0.65% (4.5 mV)

The clock report (``scripts/clock_report.tcl``, ``make clock-report``) on
the final layouts with their extracted parasitics, slow corner unless
marked:

.. list-table:: Targets of the job on the final layouts
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - Target
   * - ``clk`` insertion, mean (min to max)
     - 427.8 (399.2 to 483.3)
     - 448.9 (410.9 to 549.0)
     - 475 (derived), 400 asked
   * - Spread over register clock pins
     - 84.1 (miss)
     - 138.1 (miss)
     - 60
   * - ``clk`` less ``axi_clk``, mean, slow / fast
     - -3.2 / -10.5
     - -12.2 / -18.2
     - phase kept
   * - Hold buffers in the final netlist
     - 751
     - 1,112
     - 1,497 / 2,193
   * - SRAM clock pin slew, worst, typical corner
     - 30.3
     - 30.3
     - 60
   * - SRAM lead, least
     - 27.3 at ``u_bank1.u_column_ram`` (miss)
     - 18.3, 21.5 and 24.4 at ``u_bank1.u_column_ram``, ``u_bank2.u_column_ram``, ``gen_cluster[0]`` (miss)
     - 30 to 70
   * - Standard cells, taps and fill aside
     - 53,764
     - 55,432
     - 55,621 / 58,200
   * - Targets missed
     - 2
     - 4
     -

Where the spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe listed every ``clk`` register's arrival on both final layouts
(slow corner, the clock report's libraries and parasitics). In the base,
7,824 of 8,915 registers arrive within 400 to 440 ps; 413 arrive after
460 ps, and the latest are bank 0's column write data registers (481 to
483 ps), whose clock runs::

  clk_north_1 253.8 -> i_branch_delay3888 281.3 -> i_branch_delay3889 305.0
  -> u_bank0.u_column_write_gate 334.5 -> clkbuf_0 365.2
  -> clkbuf_1_1__f 432.9 -> clkbuf_leaf_4 481.7   (arrivals at each output, ps)

The branch's two tree levels below its root take 67.7 and 48.8 ps on
routed wires, and the balancing put two delay cells (48 ps) in front of
its gate at the tree stage, where placement estimates gave the branch less.
The revision's latest registers are the same branch's (549.0 ps at
``write_column_address``; 96.8 and 76.6 ps for the same two levels) and
1,667 of its registers arrive after 460 ps. The earliest in both are free
registers of bank 0 and bank 1 at 399 to 411 ps. The cause of most of the
spread is therefore one wide branch, whose routed delay the tree stage does
not foresee and which no later stage rebalances.

A second probe grouped every register by its branch root (clock gate or
free-register root buffer) on both final layouts, summed the delay of the
branch and tap delay cells on its clock path, and asked what the spread
would be if every branch latest beyond 455 ps lost as much of that delay
as it is late (a bound on what rebalancing by removing cells alone gives,
not a layout)::

  base:     spread now 84.1 (399.2 to 483.3); with delay cells cut on late branches 68.1 (399.2 to 467.3)
  revision: spread now 138.1 (410.9 to 549.0); with delay cells cut on late branches 103.7 (410.9 to 514.6)

In the base 7 branches end after 455 ps; the one left latest is bank 0's
row write branch (72 registers, 430.1 to 467.3 ps), which has no delay
cell, so its own tree's local skew of 37 ps stays. In the revision 30
branches end after 455 ps, and its row write branch spans 459.6 to
511.5 ps. Removing delay cells after routing would therefore not reach
60 ps on either revision: the wide branches beside the banks' SRAMs need
trees of their own split along their length, as the leaves are, and the
rest a rebalancing on extracted parasitics. Neither was tried.

What was not run or not met
---------------------------

* The job's spread target (60 ps) is missed on both final layouts (84.1
  and 138.1 ps), and so are four SRAM leads (30 to 70 ps) and the power
  targets (total and clock power below release 1.0's); ``signoff/pending``
  lists each with its best figure, attempts and cause. The fix that this
  run points to for the spread and the leads, rebalancing on extracted
  parasitics in the first ECO round, was not tried.
* The 400 ps insertion that was asked is met only at the derived figure
  (475 ps; specification, section Clocking): 427.8 and 448.9 ps in the
  clock report, while sign-off's mean ``clk`` arrival is 397.8 and
  417.7 ps.
* The power rise was not traced cell by cell.
* The revision's tree stage with the SRAM feed change was not judged on its
  own before the release build; its figures come from the build itself.
* The sign-off runs were made on 5809d9e, which differs from the built
  7a1e027 in ``signoff/pending`` (the stale port skew row removed) and
  documents. The pending rows of the job's missed targets, which are the
  project's own keys and not read by the sign-off command, were written
  after the ``--release`` runs.
* ``lock`` was not applicable in the build's clone; ``signoff lock`` was run
  in the working checkout instead (LOCK PASS).
* The probes of this run (the copy names, the arrival listing and the
  branch bound) were one-off scripts on the build's databases; they are
  not in the repository, and their figures rest on this record alone.
