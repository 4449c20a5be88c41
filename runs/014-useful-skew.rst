Run 014: useful skew in the ECO rounds
======================================

Run 013 left the revision with ECC allowance 0.3 ps short of setup on one
matcher path, and the three ECO attempts before it had missed by 0.3 to
2.1 ps. This run finds the cause in the clock derate and adds one step to
the later ECO rounds.

Cause
-----

The failing path runs from ``u_matcher.gen_tree[0].any[2]``, behind
``u_vector_gate``, to ``u_matcher.column_match_q[13]``, behind
``u_match_gate``. Read stage by stage on run 013's databases of the
revision, the two clocks arrive 7 ps apart at the slow corner without
derate (643.6 and 636.8 ps after routing). With the 5% derate, late on the
launch and early on the capture, the path report puts them 87 ps apart,
and clock reconvergence pessimism removal returns 34 ps of that for the
shared trunk. The two gates hang on tree leaves that part at the root
buffer below the trunk, so about 365 ps of each clock path is not shared,
and the derate on that part costs about 40 ps. The ECO rounds repair only
the data path, which was already short. The registers behind
``u_match_gate`` launch paths with 224 ps to spare in run 013's final
layout, and hold into them at the fast corner was at least 5.8 ps.

Fix
---

``flow/scripts/useful_skew.tcl`` adds a step to the ECO rounds after the
first (``eco_repair.tcl``), ahead of their setup repair. It takes the setup
endpoints under the round's 6 ps margin, follows each capture register's
clock pin back through buffers to its clock gate, and puts one
``BUFx4_ASAP7_75t_L`` on that gate's clock pin if every path that the
gate's registers launch keeps at least 100 ps. The cell delays the branch
by about 25 ps at the slow corner. The round's hold repair then takes up
what it costs hold into those registers. On run 013's databases before
the second round, the step took the revision from -5.6 to +8.8 ps and the
base from +1.3 to +7.5 ps, on the extracted parasitics of the unchanged
nets.

The run
-------

``make signoff SIGNOFF_ARGS=--record JOBS=14`` on a clean clone of
fbf8884, with an empty ``HOME``, in a copy of run 013's build folder. The
stages through the first ECO round (``5_3_eco``) have the same input
content as in run 013, so their stamps held and they were not built
again. The later rounds, the final stage, the views and sign-off ran. The
checkout was moved to 601188b before sign-off began, since the revision's
pending row had to go once its setup passed (a row with nothing failing
under it fails the run). That move changes ``Makefile`` and
``signoff/pending`` only; the flow files are those of fbf8884.

This is not the empty-folder build that release 1.0 needs: it rests on
run 013's clean build of 58a50c4 through the first ECO round.

Base: ECO rounds
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS ps
     - Hold slow / fast ps
     - Changes
   * - 5_3_eco (run 013)
     - 58,774
     - +1.3
     - +7.9 / -21.0
     - 4 clock buffers
   * - 5_4_eco
     - 58,886
     - +7.4
     - +12.1 / -15.8
     - 1 clock buffer, 1 delay cell on ``u_bank3.u_result_gate``, 317
       cells, 664 nets routed again
   * - 5_5_eco
     - 58,890
     - +7.4
     - +12.1 / +4.0
     - 12 cells, 30 nets routed again

As in runs 012 and 013, the second round's clock buffer on
``u_bank3.write_row_address[1]`` left hold at the fast corner short after
routing (-15.8 ps), and the third round closed it.

Revision with ECC allowance: ECO rounds
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow WNS ps
     - Hold slow / fast ps
     - Changes
   * - 5_3_eco (run 013)
     - 61,319
     - -5.6
     - +11.4 / -4.3
     - 3 clock buffers
   * - 5_4_eco
     - 61,421
     - +8.8
     - +9.2 / +3.3
     - 1 clock driver sized up, delay cells on ``u_bank0.u_result_gate``,
       ``u_bank3.u_result_gate`` and ``u_matcher.u_match_gate``, 99 hold
       buffers, 419 cells, 828 nets routed again
   * - 5_5_eco
     - 61,441
     - +9.2
     - +9.2 / +1.4
     - 1 delay cell on ``u_ingress.u_word_gate``, 19 hold buffers, 75
       cells, 161 nets routed again

The second round's routing kept the repair: the matcher endpoint, at -0.8
ps after this round in run 013, now has its capture clock one cell later,
and the worst endpoint after routing is ``u_matcher.valid[14]`` at +8.8 ps.

The third round read the same database at -11.4 ps, on the path from
``fail_data[51]`` to ``u_ingress.word_lone``. Its input delay is
referenced to a register at the mean clock arrival, and each stage chooses
that register when it reads the constraints, before the extracted
parasitics are loaded. This round chose ``u_list_store.capture[102]``,
whose clock arrives 652.1 ps late at the slow corner, about 20 ps after
the mean. The step then delayed ``u_ingress.u_word_gate``, whose
registers launch nothing under 321 ps. Sign-off chooses the register with
the parasitics loaded, and read the same path at +2.1 ps in run 013 and at
+24.1 ps in this run, so the cell gained about 22 ps there. It cost the
revision's fast-corner hold into those registers (below).

Sign-off
--------

Base, as ``make signoff`` printed it (condensed)::

  PASS  slack        36 of 36 items passed, 291 s
  PASS  clocks       16 of 16 items passed, 1510 s
  PASS  drc          3 of 3 items passed, 1287 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS derbylite_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from its report::

  setup/func/SS: 0.007437 ns (at least 0), gen_solver[0].u_solver.u_matcher.gen_tree[0].any[2]$_DFF_P_/QN to gen_solver[0].u_solver.u_matcher.row_match_q[58]$_DFF_P_/D
  hold/func/FF: 0.004034 ns (at least 0), u_bank0.write_row_data[0]$_DFF_P_/QN to u_bank0.row_word[0]$_DFF_P_/D
  slew/func/TT: 45.248 ps (at most 60), u_ingress.word_spare_columns[1]$_DFF_P_/CLK; 0 of 8964 pins over
  drop/VDD: 0.43271 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45671 % (at most 2.5), 3.2 mV

The revision with ECC allowance, from the same run (condensed)::

  PASS  slack        36 of 36 items passed, 323 s
  PASS  frozen       3 of 3 items passed, 377 s
  PASS  clocks       16 of 16 items passed, 1718 s
  PASS  drc          3 of 3 items passed, 1905 s
  PASS  ir           2 of 2 items passed, 1992 s
  SIGNOFF PASS derbylite_ra_ecc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from its report::

  setup/func/SS: 0.009232 ns (at least 0), _80850_/QN to gen_solver[0].u_solver.u_matcher.valid[14]$_DFF_P_/D
  hold/func/FF: 0.001378 ns (at least 0), u_axi_regs.cfg_spare_columns[1]$_SDFFE_PN0P_/QN to u_ingress.word_spare_columns[1]$_DFF_P_/D
  slew/func/TT: 40.737 ps (at most 60), u_bank3.write_row_address[7]$_DFF_P_/CLK; 0 of 9069 pins over
  drop/VDD: 0.433 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45643 % (at most 2.5), 3.19 mV
  total: 96.43 mW on the run test=ecc_workload, mode func, corner TT
  frozen: pins, pin_order and outline 0 changes

The revision's hold at the fast corner fell from +4.0 ps in run 013 to
+1.4 ps, on a path into the ``u_ingress`` registers that the third round's
delay cell clocks later. Both runs wrote their rows in
``runs/signoff.csv``, which is committed from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 013
     - Base, run 014
     - Revision, run 013
     - Revision, run 014
   * - Setup at SS, ps
     - +6.7
     - +7.4
     - -0.3
     - +9.2
   * - Hold at FF, ps
     - +4.0
     - +4.0
     - +4.0
     - +1.4
   * - Routed cells, taps and fill aside
     - 55,643
     - 55,649
     - 58,138
     - 58,200
   * - Clock latency / skew (sign-off), ps
     - 515.6 / 105.0
     - 515.6 / 100.4
     - 598.9 / 118.5
     - 600.6 / 118.2
   * - Power, mW
     - 96.8
     - 96.8
     - 96.4
     - 96.4
   * - Verdict
     - PASS
     - PASS
     - OPEN (slack)
     - PASS

Own scripts on the final layouts
--------------------------------

Base (``make signoff`` output)::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  pass utilization 50.71% (target 51% +-1), placed 60.81%
  pass scan: 8 chains of 1119/1120/1120/1120/1120/1120/1120/1120 flops
  pass SLVT share 15.5% of 55649 cells (limit 32%)
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must

Revision with ECC allowance::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  pass utilization 51.47% (target 52% +-1), placed 62.86%
  pass scan: 8 chains of 1133/1133/1133/1133/1133/1133/1133/1133 flops
  pass SLVT share 15.8% of 58200 cells (limit 32%)
  pass outline, 14 macro places and orientations and every pin equal the reference
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must

Release check
-------------

The ``--release`` runs were started by hand on the same checkout and build,
each with an ``--out`` of its own: the base's once its sign-off had ended
(``-j 6``, at low priority, while the revision's sign-off ran), and the
revision's once its own had ended (``-j 8``). Both read the
``runs/signoff.csv`` that this run wrote. The base gave::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS derbylite_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the revision::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS derbylite_ra_ecc: 30 passed; not applicable: antenna, rebuilt, levels, faults

What this run did not do
------------------------

* It did not start from an empty build folder, so it is not release 1.0.
  A ``make signoff`` of a clean checkout with an empty build folder has
  still to give these results.
* The useful-skew step acts on the flow's own figures, whose input budgets
  can be referenced to a different register from sign-off's. It does not
  weigh hold into the delayed registers, and the revision's fast-corner
  hold fell to +1.4 ps.
* The clock tree aims (400 ps insertion, 60 ps spread) were not taken up.
