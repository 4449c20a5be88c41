Run 020: release 1.2, spare cells and the metal-only change check
=================================================================

Run 020 is one ``make signoff SIGNOFF_ARGS=--record JOBS=14`` on a clean
clone of 9f618a3 with an empty build folder and an empty ``HOME``, from
00:33 to 03:02 UTC, followed by ``signoff run ... --release`` on each
revision in the same clone. It builds release 1.2: both revisions with 21
groups of spare cells placed at the floorplan (specification, section Spare
cells), the trunk spacing rule found by structure and the tap drivers' copies
kept at their taps. The RTL and constraints are release 1.1's.

Both revisions gave SIGNOFF PASS with ``--record``: the base 27 passed, the
revision 28 passed (``frozen`` 3 of 3 among them). The floorplan check
passed on both final layouts, spare cells included::

   pass spare cells: 21 groups of the planned mix, 378 cells, 0.70% of 54022 standard cells (taps and fill aside), fixed, dont_touch, inputs tied and outputs open
   pass spare reach: farthest cell PHY_EDGE_ROW_379_2_Right_1679 at 29.5 um from a complete group (limit 30)
   pass 378 spare cells at the planned places and orientations

The revision's check gave 378 cells and 0.68% of 55,689, with the same
places, and its listing in the views equals the base's place for place. The
scan shift of the final netlists, the four-state runs and the failing cases
of each passed as before. The clock report missed one target on each
revision, the spread.

The release runs followed on the same clone and build, from 03:03 to
03:27::

   SIGNOFF PASS derbylite_ra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS derbylite_ra_ecc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` passed 21 of 21 items on each, against the ``runs/signoff.csv``
that the ``--record`` runs wrote, which is committed from the clone. The
pending rows are the project's own keys, updated with run 020's figures
after the ``--record`` runs (``signoff/pending``); ``signoff lock`` in the
working checkout gave LOCK PASS.

.. image:: 020-base-final.png
   :width: 120
   :alt: Base revision's final layout, run 020

.. image:: 020-ecc-final.png
   :width: 120
   :alt: Revision's final layout, run 020

.. image:: 020-base-clock.png
   :width: 120
   :alt: Base revision's clock distribution on its final layout, run 020

Spare cells and the clock follow-ups
------------------------------------

Every sign-off check passed with the spare cells in the netlist: equivalence,
``rtl``, ``structure``, ``constrained``, ``electrical``, DRC and LVS among
them. The spare flip-flops' tied clock pins are unclocked for OpenSTA, so
the flow's own constraint check passes over them by name; sign-off's
``constrained`` and ``clocks`` found nothing to object to. A trial before
the release, with the first plan of 26 groups, had shown that equivalence,
``structure`` and ``crossings`` accept either a tied or a clocked spare
flip-flop.

The trunk spacing rule now holds 24 nets in the base and 23 in the revision
at global routing (21 and 21 by name in run 019), the tap driver copies
among them, and the leaf repetition left every tap driver copy at its tap
(clock picture). The tree stage's spread rose slightly and the final one
fell. The change was not separated from the spare cells' effect.

.. list-table:: Clock figures, base / revision, slow corner
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Tree stage spread over register clock pins
     - 56.1 / 66.6 ps
     - 62.5 / 69.6 ps
   * - Tree stage hold buffers
     - 327 / 438
     - 231 / 281
   * - Global routing setup
     - +25.3 / -16.7 ps
     - +25.2 / -32.7 ps
   * - Final spread (clock report)
     - 84.1 / 138.1 ps
     - 82.4 / 101.1 ps
   * - Final ``clk`` insertion, mean
     - 427.8 / 448.9 ps
     - 444.8 / 459.2 ps
   * - Hold buffers in the final netlist
     - 751 / 1,112
     - 589 / 1,012
   * - Least SRAM lead over its input registers
     - 27.3 / 18.3 ps (miss)
     - 34.4 / 37.4 ps (met)

The revision's worst path at global routing and after detailed routing
(-45.8 ps) is again bank 0's ``held_mask[25]`` to ``result_stored[62]``
through a 121 ps hold cell of the tree stage, which its first ECO round
repaired (+12.0 ps) and its second took to +22.3 ps. The base closed in one
round, its second and third writing their input unchanged.

Before and after
----------------

.. list-table:: Sign-off figures, base / revision
   :header-rows: 1

   * - Figure
     - 1.1 (run 019)
     - 1.2 (run 020)
   * - Setup slack
     - +17.3 / +19.1 ps
     - +25.4 / +22.3 ps
   * - Hold slack
     - +7.2 / +6.6 ps
     - +4.6 / +6.3 ps
   * - Clock latency, skew
     - 402.3 / 430.7, 78.1 / 129.1 ps
     - 413.5 / 440.1, 76.6 / 94.0 ps
   * - Power, clock power
     - 97.14 / 96.97, 3.65 / 3.90 mW
     - 97.19 / 97.00, 3.70 / 3.94 mW
   * - Static IR drop
     - 0.49% / 0.65%
     - 0.53% / 0.62%
   * - Standard cells, taps and fill aside
     - 53,764 / 55,432
     - 54,022 / 55,689 (378 spare cells each)
   * - SLVT share
     - 16.2% / 16.7%
     - 16.2% / 16.5%
   * - Utilization at the floorplan, without / with spare cells
     - 50.71% / 51.47%
     - 50.71% and 51.07% / 51.47% and 51.83%

The hold slack lost 2.6 ps in the base and 0.3 ps in the revision. The
base's worst hold path at the fast corner (+4.6 ps) is
``u_bank3.held_column[2]`` to ``u_bank3.write_column_address[2]``: the
launch comes through the centre tap and bank 3's word gate at 266.5 ps, the
capture through the south tap, two branch delay cells and bank 3's column
write gate at 305.5 ps, so 39 ps of branch skew eat a 41 ps path. It is the
spread listed under ``clock_spread``. The revision's worst (+6.3 ps) is the
port input ``fail_data[44]`` to ``u_ingress.word_mask[44]``, whose budget
follows the mean clock arrival. The spare cells themselves leak 0.20 uW at
the typical corner (``make spare-leakage``, 378 cells in each revision),
which is nothing against the 0.05 mW by which the total rose. The rest of
the change in power is the layout's.

Metal-only change check
-----------------------

``make metal-only`` and ``make metal-only-bad`` were run from 93526b1's
successors (b09213b) on run 020's final layouts, which the release clone's
own ``make signoff`` did not yet include::

   metal-only: PASS
   moved.gds: metal-only: FAIL (42 base-layer XOR shapes), 1 on 100/0, as it must
   master.gds: metal-only: FAIL (1 base-layer XOR shapes), 1 on 98/0, as it must
   base_shape.gds: metal-only: FAIL (1 base-layer XOR shapes), 1 on 18/0, as it must
   no_v0.gds: metal-only: FAIL (2134208 base-layer XOR shapes, missing 18/0), 2134208 on 18/0, as it must

The same on the revision's final layout passed it against itself and
failed all four copies on their own layers (``no_v0.gds`` with 2,162,096
shapes).

What failed or went unchecked
-----------------------------

* The clock spread misses 60 ps on both revisions, and the clock power
  stays above release 1.0's. Both stay in ``signoff/pending`` with run 020's
  figures, as does ``sram_lead``, now met.
* No metal-only fix was made on the release: the spare cells, the
  integration notes' procedure and the metal-only check have not been used
  on a real change, and the review's estimates of a fix's delay (DR-35,
  DR-39) are not measured.
* The ECO rounds' incremental global routing left two congestion reports
  in the clone's top folder, named after the command (``global_route
  -start_incremental``), at 02:12 in the second round; detailed routing then
  ended with no violation. Where the tool writes them was not changed.
* The base's hold slack is 2.6 ps below release 1.1's, traced above.
* ``lock`` is not applicable in the release clone, which has no locked set
  beside it; ``signoff lock`` in the working checkout is the lock check.
