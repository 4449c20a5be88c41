Run 012: the clock pin after the ECO routing, and the revision to sign-off
==========================================================================

The base's last ECO rounds were run again with the clock pin check moved to
the routed and extracted database, and the revision with ECC allowance was
taken from global routing through detailed routing, the ECO rounds, fill,
GDS, its views and its whole sign-off. The flow files are those of 13ce7bf.
Each stage was started by ``make``. The base's stages up to ``5_2_route``
are those of run 010, whose scripts have the same content. Its ``5_3_eco``
is also run 010's, and ``5_4_eco`` was built once by the script of 335e7df;
both were held with ``make -o`` while later commits moved a procedure to
``clock_split.tcl`` and made the ECO round's input and output settings,
which leaves the commands that they run unchanged. The revision's stages up
to global routing are those of run 011.

Base: the clock pin of run 010
------------------------------

Run 010 closed with one register clock pin over the limit,
``u_bank3.write_row_address[1]`` at 61.1 ps at the typical corner. A session
on the first ECO round's database and parasitics read it at 63.0 ps at the
slow corner::

  63.0 u_bank3.write_row_address[1]$_DFF_P_/CLK clknet_3_1__leaf_u_bank3.row_write_clk BUFx24_ASAP7_75t_L

The first round checks clock pins before its own routing, on global-route
estimates, and the pin was under 50 ps there. The second round
(``5_4_eco``) now makes the same check on the extracted nets that the first
round routed, and gives the pin a BUFx12 of its own::

  eco: 1 clock pins of clknet_3_1__leaf_u_bank3.row_write_clk on a buffer of their own at 17.5905 112.995
  5_4_eco: 0 clock drivers sized up, 1 clock buffers added

The buffer delays that flop's clock. Hold repair in the same round saw this
on global-route estimates and closed it with 4 ps in hand, but after the
round's routing and extraction the flop was 14.9 ps short of hold at the
fast corner (``report_checks``, condensed)::

  u_bank3.held_row[5]$_DFF_P_/CLK      303.2  launch clock
  hold3840/Y (HB4xp67_ASAP7_75t_R)     377.8
  u_bank3.write_row_address[1]$_DFF_P_/D  385.3  arrival
  u_bank3.write_row_address[1]$_DFF_P_/CLK  411.2  capture clock
                                       -14.9  slack (VIOLATED)

A third round (``5_5_eco``) runs the same script on the second round's
routed and extracted database. A round repairs only when its input misses
setup, hold or the clock pin limit, and otherwise writes the input out
unchanged. Here it added 8 hold buffers and routed 53 nets again with no
violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS ps
     - Hold slow / fast ps
     - Register clock pins over 50 ps (slow)
   * - 5_3_eco (run 010)
     - 58,729
     - -3.8
     - +7.3 / -16.7
     - 1 (63.0 ps)
   * - 5_4_eco, clock pin check on extracted nets
     - 58,818
     - +2.3
     - +7.2 / -14.9
     - 0
   * - 5_5_eco, third round
     - 58,826
     - +2.4
     - +7.2 / +3.9
     - not counted (42.8 ps at most at the typical corner in sign-off)

Base sign-off
-------------

``signoff run signoff/derbylite_ra.toml --record`` on the final database of
the third round (its ``signoff/pending`` of 518f25a, without the clock slew
row) gave::

  PASS  slack        36 of 36 items passed, 524 s
  PASS  clocks       16 of 16 items passed, 1510 s
          slew/func/TT: 42.768 ps (at most 60), u_ingress.word_spare_columns[1]$_DFF_P_/CLK; 0 of 8964 pins over
  PASS  ir           2 of 2 items passed, 2263 s
  PASS  drc          3 of 3 items passed, 2331 s
  SIGNOFF PASS derbylite_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +2.4 ps and hold +3.9 ps, power 96.8 mW, the static drop 0.43% on
``VDD`` and 0.46% on ``VSS``. A first sign-off of the same database, with
the clock slew row still in ``signoff/pending``, failed ``clocks`` only
because nothing failed under that row any more. The run renewed
``runs/signoff.csv``.

The project's own scripts on the final database passed: the floorplan check
(50.71% at the floorplan, 60.76% placed, SLVT 15.5% of 55,585 cells, 8
chains of 1,119 or 1,120 flops), the four-state run (300 of 300 cycles, and
the run without resets failed, as it must), and the scan shift of the final
netlist (8 of 8 chains with 3 changes of ``scan_en``, none within 2.352 ns
of an edge; the run with ``scan_en`` low failed every chain and the run that
changes it next to an edge counted 2 such changes, both as they must).

Revision with ECC allowance
---------------------------

Run 011 stopped after global routing with setup 58.5 ps short, from
``u_bank0.spare_rows[0]`` to ``u_bank0.result_cause_columns``. Setup repair
at that stage had closed at +5.1 ps on estimates. The stage's hold repair and
last incremental routing then left the path with a BUFx2 driving 10 loads at
161 ps of slew, over the flow's 150 ps, and with its launch clocked 140 ps
late behind eight of the tree builder's balancing buffers::

  10   37.7  161.3   55.1 1115.2 v _65187_/Y (BUFx2_ASAP7_75t_SL)
   1    0.7   23.8  186.4 1301.6 v _65776_/Y (MAJx2_ASAP7_75t_R)

Detailed routing gave no violation and -59.1 ps. The first ECO round's
``repair_design`` resized 38 cells and put 40 buffers in 66 routed nets,
after which its setup repair started at -27.3 ps on the matcher's
codeword compare, with the bank 0 path no longer the worst, and closed on
estimates with 12 resized cells. Each later round found fewer endpoints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS / TNS ps
     - Hold slow / fast ps
   * - 5_1_grt (run 011)
     - 61,250
     - -58.5 / -62
     - +5.9 / +4.6
   * - 5_2_route, routed and extracted
     - 61,250
     - -59.1 / -194
     - -1.9 / -5.0
   * - 5_3_eco
     - 61,319
     - -5.6 / -11
     - +11.4 / -4.3
   * - 5_4_eco
     - 61,372
     - -2.1 / -2
     - +14.8 / +3.2
   * - 5_5_eco
     - 61,379
     - -1.6 / -2
     - +14.8 / +4.0
   * - 5_6_eco, a fourth round, taken out again
     - 61,380
     - -2.1 / -2
     - +14.8 / +4.0

The third round's setup repair closed the last endpoint, in the matcher
(``u_matcher.gen_tree[0].any[2]`` to ``u_matcher.column_match_q[13]``), at
+2.1 ps on estimates, and routing left it at -1.6 ps. A fourth round
(9bba594) swapped and sized 2 cells, routed 4 nets again and ended at
-2.1 ps, so it was taken out again (d5f8d01). Each round closes the last
endpoints on global-route estimates, and the routing that follows moves them
by 2 to 4 ps, so further rounds of the same kind do not converge. The
third round's database is the revision's final one.

Revision sign-off
-----------------

``make REVISION=ecc signoff-revision`` on the third round's database built
the revision's final stage, GDS and views, then ran the sign-off::

  OPEN  slack        35 of 36 items passed, 370 s
          fail setup/func/SS: -0.001568 ns (at least 0), gen_solver[0].u_solver.u_matcher.gen_tree[0].any[2]$_DFF_P_/QN to gen_solver[0].u_solver.u_matcher.column_match_q[13]$_DFF_P_/D; 1 of 19868 endpoints miss
  PASS  frozen       3 of 3 items passed, 433 s
  PASS  clocks       16 of 16 items passed, 1577 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for derbylite_ra_ecc: run once with --record, and commit it
  SIGNOFF FAIL derbylite_ra_ecc (not signed off): 28 passed; failed: record; open: slack; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check found 0 changes in the pins, the pin order and the
outline against the base's final database. The run had not been given
``--record``, and the revision had no row in ``runs/signoff.csv``, so
``signoff run signoff/derbylite_ra_ecc.toml --record`` ran again on the same
database and gave::

  SIGNOFF OPEN derbylite_ra_ecc (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

with the same figures. Both runs read the ``signoff/pending`` of 8055da1.

Hold was +4.0 ps, the worst register clock pin 40.7 ps at the typical
corner, power 96.4 mW on the revision's workload, and the static drop 0.43%
on ``VDD`` and 0.46% on ``VSS``. Mutants were 28 of 30 and 20 of 20, and
coverage 99.4% of lines and 98.1% of branches.

The project's own scripts on the revision's final database passed::

  pass utilization 51.47% (target 52% +-1), placed 62.82%
  pass scan: 8 chains of 1133/1133/1133/1133/1133/1133/1133/1133 flops
  pass SLVT share 15.8% of 58138 cells (limit 32%)
  pass outline, 14 macro places and orientations and every pin equal the reference
  four-state: 300 passed, 0 failed
  scan shift: 8 passed, 0 failed

and the four-state run without resets, the scan shift with ``scan_en`` low
and the run that changes ``scan_en`` next to an edge all failed, as they
must.

Views and release check
-----------------------

The views of both revisions were built by ``make views`` (GDS, abstract
LEF, Liberty at the slow and fast corners, netlist, SPEF, and the SDC of
the functional and shift modes). ``signoff run signoff/derbylite_ra.toml
--release`` on the base's final database gave ``SIGNOFF PASS
derbylite_ra: 29 passed``, with ``record`` comparing 21 figures with
``runs/signoff.csv``. The same on the revision's final database gave
``SIGNOFF FAIL derbylite_ra_ecc (not signed off): 29 passed; failed:
slack``, since under ``--release`` the listed setup miss fails; its
``record`` compared 21 figures and passed.

What this run did not do
------------------------

* The run is not one ``make signoff`` from an empty build folder. A clean
  checkout of 13ce7bf was started on ``make signoff`` in a build folder of
  its own and stopped after about an hour and three quarters, when it could
  not end within the session. Its synthesis (the netlists equal but for the
  source paths), floorplan and placement logs equal those of the stages that
  run 012 kept. Its clock tree stage mirrored one instance fewer at its
  detailed placement (``DPL-0020 Mirrored 19255 instances`` against
  19,256), and its global routing then ended with 58,686 cells against
  58,590, so the flow does not repeat exactly.
* The revision's setup miss above, and the clock tree aims (400 ps
  insertion, 60 ps spread, half the hold buffers), which this run did not
  take up.
