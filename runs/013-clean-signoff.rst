Run 013: one ``make signoff`` from a clean checkout
==================================================

The closing run of both revisions: one ``make signoff SIGNOFF_ARGS=--record
JOBS=14`` on a clean clone of 58a50c4, in a build folder that was empty
when it started, with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. No stage was run by hand. It started at
23:01 UTC and ended at 04:41 UTC. The commit differs from run 012's flow
files in two points:

* The ECO rounds after the first (``eco_repair.tcl``) repair setup with
  6 ps in hand rather than 2, since their own routing had moved repaired
  endpoints by up to 5.1 ps (runs 010 and 012).
* The timing views are written from the functional constraints without the
  input ports' driving cell, so that the next level adds its own driver once;
  the hand-off SDC keeps those lines at its end.

Repeatability
-------------

The stage reports of synthesis, floorplan, placement and the clock tree
stage equal those of the cached builds of run 012 for both revisions. The
base's global routing ended with 58,686 cells (wns +5.1 ps), against
58,590 in the cached build of run 010 and equal to the clean run of 13ce7bf
that was stopped in run 012. At the tree stage's detailed placement both clean runs mirrored
19,255 instances, where the cached build had mirrored 19,256
(``DPL-0020``). Clean builds of the same files therefore repeat each other
through global routing; the cached base build came from an earlier sequence
of builds. The revision's clean tree stage also mirrored one instance fewer
(20,189 against 20,190), and its stage reports still matched. The revision's global routing equals run 011's (61,250 cells,
-58.5 ps).

Base: ECO rounds
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS ps
     - Hold slow / fast ps
     - Changes
   * - 5_2_route, routed and extracted
     - 58,686
     - -5.6
     - +5.5 / -6.8
     - 0 router violations
   * - 5_3_eco
     - 58,774
     - +1.3
     - +7.9 / -21.0
     - 4 clock buffers, 275 cells, 607 nets routed again
   * - 5_4_eco
     - 58,879
     - +6.7
     - +8.2 / -19.1
     - 1 clock buffer, 302 cells, 639 nets routed again
   * - 5_5_eco
     - 58,884
     - +6.7
     - +12.1 / +4.0
     - 5 hold buffers, 13 cells, 32 nets routed again

As in run 012, the second round gave ``u_bank3.write_row_address[1]`` a
clock buffer of its own on ``clknet_3_1__leaf_u_bank3.row_write_clk``, hold
repair closed on estimates, and the round's routing left hold at the fast
corner 19.1 ps short; the third round closed it. The wider setup margin
took the base from +1.3 to +6.7 ps, and routing kept it.

Revision with ECC allowance: ECO rounds
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS ps
     - Hold slow / fast ps
     - Changes
   * - 5_2_route, routed and extracted
     - 61,250
     - -59.1
     - -1.9 / -5.0
     - 0 router violations
   * - 5_3_eco
     - 61,319
     - -5.6
     - +11.4 / -4.3
     - 3 clock buffers, 265 cells, 653 nets routed again
   * - 5_4_eco
     - 61,372
     - -0.8
     - +14.8 / +3.2
     - 1 clock driver sized up, 322 cells, 654 nets routed again
   * - 5_5_eco
     - 61,379
     - -0.3
     - +14.8 / +4.0
     - 1 pin swap, 7 hold cells, 21 cells, 45 nets routed again

The second round's setup repair closed at +6.1 ps on its estimates (17
cells resized, 13 of them to a faster Vt, and 1 pin swap), and its routing
left the matcher endpoint of run 012 at -0.8 ps. The third round swapped
the pins of one cell on that path, closed at +6.1 ps on estimates, and
routing left it at -0.3 ps. The endpoint is the one of run 012::

  Startpoint: gen_solver[0].u_solver.u_matcher.gen_tree[0].any[2]$_DFF_P_
  Endpoint: gen_solver[0].u_solver.u_matcher.column_match_q[13]$_DFF_P_
    537.0 ^ gen_solver[0].u_solver.u_matcher.u_vector_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
    644.7 ^ gen_solver[0].u_solver.u_matcher.gen_tree[0].any[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1707.0   data arrival time
   1635.0 ^ gen_solver[0].u_solver.u_matcher.u_match_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   1733.9 ^ gen_solver[0].u_solver.u_matcher.column_match_q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.8   slack (VIOLATED)

(the second round's path, condensed). The launch flop's gated clock arrives
at 644.7 ps and the capture flop's at 557.9 ps (1,733.9 less the period),
so the path gives 87 ps to clock skew between the matcher's two gated
branches. This is the cause that the ECO rounds cannot reach: each round
repairs the path on the parasitics extracted before its own changes, and
the changed nets come back from routing 6 to 7 ps slower. The wider margin
is the third attempt of this kind (run 012's third round, its fourth round,
and this one), and each missed by under 2.1 ps; the miss stays listed with
this run's figure.

Sign-off
--------

The base, as ``make signoff`` printed it (condensed)::

  signoff 1.6d: derbylite_ra (block, asap7)
  PASS  slack        36 of 36 items passed, 329 s
  PASS  clocks       16 of 16 items passed, 1066 s
  PASS  drc          3 of 3 items passed, 1347 s
  PASS  ir           2 of 2 items passed, 1378 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS derbylite_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from its report::

  setup/func/SS: 0.006713 ns (at least 0), u_bank3.held_mask[15]$_DFF_P_/QN to u_bank3.result_stored[62]$_DFF_P_/D
  hold/func/FF: 0.004024 ns (at least 0), u_bank0.write_row_data[0]$_DFF_P_/QN to u_bank0.row_word[0]$_DFF_P_/D
  slew/func/TT: 45.248 ps (at most 60), u_ingress.word_spare_columns[1]$_DFF_P_/CLK; 0 of 8964 pins over
  drop/VDD: 0.43271 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45671 % (at most 2.5), 3.2 mV
  total: 96.8 mW on the run test=workload, mode func, corner TT

The revision with ECC allowance, from the same run (condensed)::

  signoff 1.6d: derbylite_ra_ecc (block, asap7)
  OPEN  slack        35 of 36 items passed, 294 s
          fail setup/func/SS: -0.000256 ns (at least 0), gen_solver[0].u_solver.u_matcher.gen_tree[0].any[2]$_DFF_P_/QN to gen_solver[0].u_solver.u_matcher.column_match_q[13]$_DFF_P_/D; 1 of 19868 endpoints miss
  PASS  frozen       3 of 3 items passed, 343 s
  PASS  drc          3 of 3 items passed, 1790 s
  PASS  ir           2 of 2 items passed, 1835 s
  SIGNOFF OPEN derbylite_ra_ecc (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

and from its report::

  hold/func/FF: 0.003998 ns (at least 0), u_classifier.line_slot[24]$_DFF_P_/QN to u_classifier.line_slot[208]$_DFF_P_/SI
  slew/func/TT: 40.736 ps (at most 60), u_bank3.write_row_address[7]$_DFF_P_/CLK; 0 of 9069 pins over
  drop/VDD: 0.433 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45643 % (at most 2.5), 3.19 mV
  total: 96.42 mW on the run test=ecc_workload, mode func, corner TT
  frozen: pins, pin_order and outline 0 changes

The run read the ``signoff/pending`` row written for run 012 (-1.6 ps),
which names the same check; the row now gives this run's figure. The run
wrote both revisions' rows in ``runs/signoff.csv``, which is committed from
it.

Release check
-------------

The ``--release`` runs were started by hand on the clean checkout and its
build, each with an ``--out`` of its own, while ``make signoff`` went on:
the base's once its views were built, with ``-j 6``, and the revision's
once its views were built, with ``-j 4`` at low priority. They read the
``runs/signoff.csv`` of run 012 for ``record``. The base gave::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS derbylite_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The revision's ``--release`` run had passed 11 checks (``routing`` the
last, at 2,843 s) when it was stopped unfinished, so that the session could
land; it gave no verdict. Under ``--release`` a listed item fails, as run
012 showed on the revision.

Own scripts on the final layouts
--------------------------------

Base (``make signoff`` output)::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  pass utilization 50.71% (target 51% +-1), placed 60.81%
  pass scan: 8 chains of 1119/1120/1120/1120/1120/1120/1120/1120 flops
  pass SLVT share 15.5% of 55643 cells (limit 32%)
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must

Revision with ECC allowance::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  pass utilization 51.47% (target 52% +-1), placed 62.82%
  pass scan: 8 chains of 1133/1133/1133/1133/1133/1133/1133/1133 flops
  pass SLVT share 15.8% of 58138 cells (limit 32%)
  pass outline, 14 macro places and orientations and every pin equal the reference
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must

What this run did not do
------------------------

* The revision's setup miss above stays open, and release 1.0 is not made.
* The clock tree aims (400 ps insertion, 60 ps spread, half the hold
  buffers) were not taken up.
