Run 015: release 1.0 from an empty build folder
===============================================

The release run of both revisions: one ``make signoff`` on a clean clone of
fe3900c, in a build folder that was empty when it started, with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
set, followed by the sign-off command on the same checkout and build. The
flow files are those of fbf8884, as in run 014. The tools were OpenROAD
26Q2, Yosys 0.69 and signoff 1.6d, on 15 cores with every OpenROAD stage
pinned to 8 threads.

The run
-------

``make signoff "SIGNOFF_ARGS=--record --release" JOBS=14`` started at
12:02 UTC and ended at 15:33 UTC (3 hours 31 minutes). It built both
revisions to GDS and their hand-off views, and ran the project's own
scripts on both final layouts, which all passed. Its two sign-off steps
stopped at once with::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` and ``--release`` cannot be given to one run. The
sign-off command was therefore started by hand on the same checkout and
build, with no file changed between: ``signoff run --record`` on each
configuration (the base at 15:07 with ``-j 7`` while the revision's flow
ended, the revision at 15:30 with ``-j 8``), and then ``signoff run
--release`` on each with an ``--out`` of its own (the base at 15:38 with
``-j 6``, the revision at 16:13 with ``-j 8``). The ``--record`` runs wrote
``runs/signoff.csv``, which is committed from this run, and the
``--release`` runs compared their figures with it.

Repeatability
-------------

The revision with ECC allowance repeated run 014 exactly: its tree stage
mirrored 20,189 instances, and its stage reports from global routing to
the third ECO round, and every sign-off figure, equal run 014's.

The base did not. Its tree stage's detailed placement mirrored 19,256
instances (``DPL-0020``), where the clean runs 013 and the one of 13ce7bf
mirrored 19,255 from the same files, and its global routing then ended with
58,590 cells (wns +5.0 ps), as in run 010's cached build, against 58,686 in
run 013. From there it took its own course through routing and the ECO
rounds (below), and closed with more setup margin than run 014. Clean
builds of the same files therefore do not always repeat each other: one
instance more or fewer mirrored at the tree stage, which the stage reports
before it do not show, changes everything after it.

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
     - 58,590
     - -11.9
     - +0.8 / -7.1
     - 0 router violations
   * - 5_3_eco
     - 58,729
     - -3.8
     - +7.3 / -16.7
     - 391 cells, 823 nets routed again
   * - 5_4_eco
     - 58,853
     - +15.9
     - +7.2 / -12.2
     - delay cells on ``u_bank3.u_result_gate`` and
       ``u_matcher.u_match_gate``, 369 cells, 759 nets routed again
   * - 5_5_eco
     - 58,862
     - +15.9
     - +7.2 / +4.1
     - 29 cells, 66 nets routed again

Revision with ECC allowance: ECO rounds
---------------------------------------

As in run 014:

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
     - 265 cells, 653 nets routed again
   * - 5_4_eco
     - 61,421
     - +8.8
     - +9.2 / +3.3
     - 3 useful-skew cells, 419 cells, 828 nets routed again
   * - 5_5_eco
     - 61,441
     - +9.2
     - +9.2 / +1.4
     - 1 useful-skew cell, 75 cells, 161 nets routed again

The final stage's own report of the revision reads -5.4 ps of hold at the
fast corner after fill and extraction, where the third ECO round read
+1.4 ps and sign-off's worst hold is +1.4 ps (below). Traced on the final
database with the extracted parasitics (``report_checks -path_delay min
-corner fast``), it is an input path::

  Startpoint: fail_data[4] (input port clocked by clk)
  Endpoint: u_ingress.word_mask[4]$_DFF_P_
                 334.9  334.9   clock network delay (propagated)
                 0.0  334.9 ^ input external delay
                      420.0   data arrival time
                      425.4   data required time
                        -5.4   slack (VIOLATED)

Its input delay is referenced to the clock arrival of the register that
the flow picks when it reads the constraints, before the parasitics are
loaded, the same cause as in run 014's third round. Sign-off picks that
register with the parasitics loaded, and every hold item passes there.

Sign-off
--------

Base, ``signoff run --record`` (condensed)::

  PASS  slack        36 of 36 items passed, 343 s
  PASS  clocks       16 of 16 items passed, 1354 s
  PASS  drc          3 of 3 items passed, 1822 s
  PASS  mutants      2 of 2 items passed, 1874 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS derbylite_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from its report::

  setup/func/SS: 0.015901 ns (at least 0), u_bank3.held_mask[15]$_DFF_P_/QN to u_bank3.result_stored[62]$_DFF_P_/D
  hold/func/FF: 0.004069 ns (at least 0), u_classifier.cause_table[41]$_SDFF_PP0_/QN to u_classifier.cause_table[43]$_SDFF_PP0_/SI
  slew/func/TT: 42.768 ps (at most 60), u_ingress.word_spare_columns[1]$_DFF_P_/CLK; 0 of 8964 pins over
  drop/VDD: 0.43271 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45671 % (at most 2.5), 3.2 mV
  total: 96.81 mW on the run test=workload, mode func, corner TT

The revision with ECC allowance, ``signoff run --record`` (condensed)::

  PASS  frozen       3 of 3 items passed, 276 s
  PASS  clocks       16 of 16 items passed, 1473 s
  PASS  ir           2 of 2 items passed, 2397 s
  PASS  drc          3 of 3 items passed, 2499 s
  PASS  mutants      2 of 2 items passed, 2556 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS derbylite_ra_ecc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from its report::

  setup/func/SS: 0.009232 ns (at least 0), _80850_/QN to gen_solver[0].u_solver.u_matcher.valid[14]$_DFF_P_/D
  hold/func/FF: 0.001378 ns (at least 0), u_axi_regs.cfg_spare_columns[1]$_SDFFE_PN0P_/QN to u_ingress.word_spare_columns[1]$_DFF_P_/D
  slew/func/TT: 40.737 ps (at most 60), u_bank3.write_row_address[7]$_DFF_P_/CLK; 0 of 9069 pins over
  drop/VDD: 0.433 % (at most 2.5), 3.03 mV
  drop/VSS: 0.45643 % (at most 2.5), 3.19 mV
  total: 96.43 mW on the run test=ecc_workload, mode func, corner TT
  frozen: pins, pin_order and outline 0 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 014
     - Base, run 015
     - Revision, run 014
     - Revision, run 015
   * - Setup at SS, ps
     - +7.4
     - +15.9
     - +9.2
     - +9.2
   * - Hold at FF, ps
     - +4.0
     - +4.1
     - +1.4
     - +1.4
   * - Routed cells, taps and fill aside
     - 55,649
     - 55,621
     - 58,200
     - 58,200
   * - Clock latency / skew (sign-off), ps
     - 515.6 / 100.4
     - 543.0 / 95.1
     - 600.6 / 118.2
     - 600.6 / 118.2
   * - Clock slew, ps
     - 45.2
     - 42.8
     - 40.7
     - 40.7
   * - Power, mW
     - 96.8
     - 96.8
     - 96.4
     - 96.4
   * - Lines / branches covered, %
     - 99.4 / 98.0
     - 99.4 / 98.0
     - 99.4 / 98.1
     - 99.4 / 98.1
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS

Own scripts on the final layouts
--------------------------------

Base (``make signoff`` output)::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must
  pass utilization 50.71% (target 51% +-1), placed 60.79%
  pass scan: 8 chains of 1119/1120/1120/1120/1120/1120/1120/1120 flops
  pass SLVT share 15.5% of 55621 cells (limit 32%)
  check_floorplan: build/flow/6_final.odb meets the floorplan and scan targets

Revision with ECC allowance::

  scan shift: 8 passed, 0 failed
  the scan shift run failed with scan_en low, as it must
  the scan enable check failed scan_en changing next to a clock edge, as it must
  four-state: 300 passed, 0 failed
  the four-state check failed the run without resets, as it must
  pass utilization 51.47% (target 52% +-1), placed 62.86%
  pass scan: 8 chains of 1133/1133/1133/1133/1133/1133/1133/1133 flops
  pass SLVT share 15.8% of 58200 cells (limit 32%)
  pass outline, 14 macro places and orientations and every pin equal the reference
  check_floorplan: build/ecc/flow/6_final.odb meets the floorplan and scan targets

Release check
-------------

The base's ``signoff run --release``::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS derbylite_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the revision's::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS derbylite_ra_ecc: 30 passed; not applicable: antenna, rebuilt, levels, faults

What this run did not do
------------------------

* The sign-off command did not run inside ``make signoff``: that step
  stopped on the combined arguments, and the command was run by hand on
  the same checkout and build. The release procedure is now written in the
  README: ``make signoff SIGNOFF_ARGS=--record``, then ``signoff run
  --release`` on each configuration.
* The base's results differ from run 014's (above), so a clean build of the
  same commit can give a different base layout.
* The weaknesses that run 014 listed stand: the useful-skew step does not
  weigh hold, the flow picks its input budget reference register before
  the extracted parasitics are loaded, and the clock tree aims (400 ps
  insertion, 60 ps spread) are not met.
