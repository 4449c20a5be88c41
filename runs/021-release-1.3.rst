Run 021: metal revision 1 of both revisions (release 1.3 attempt)
=================================================================

Run 021 is one ``make signoff SIGNOFF_ARGS=--record JOBS=14`` on a clean
clone of f0e2f16 with an empty build folder and an empty ``HOME``, from
07:32 to 10:45 UTC, followed by ``--release`` on both metal revision 1
configurations (to 11:15). It built release 1.2's two revisions and the
metal revision 1 of each (specification, section Metal revision 1).

Results::

   SIGNOFF PASS derbylite_ra: 27 passed
   SIGNOFF PASS derbylite_ra_ecc: 28 passed
   SIGNOFF PASS derbylite_ra_ecc_metal1: 28 passed   (--record)
   SIGNOFF PASS derbylite_ra_ecc_metal1: 29 passed   (--release)
   SIGNOFF FAIL derbylite_ra_metal1                 (no final layout)

The base's metal stage failed: its routing passes did not converge within
the four allowed (reports ``metal_drc_1`` to ``_4``: 14, 3, 1 and 9 new
rule faults of changed nets; pass 3 released the held net
``u_classifier.word_region[1]``, and pass 4 then left 9 faults around
``_35896_`` at (17.93, 205.80) um on M3 and two corner spacings
elsewhere). So ``make signoff`` exited 2 and the base's metal revision has
no layout and is not signed off. Release 1.3 is therefore not tagged.

Revision with ECC allowance, metal revision 1 (sign-off figures, 1.2 ->
1.3): setup +22.3 -> +13.2 ps, hold +6.3 -> +6.4 ps, power 97.00 -> 97.02
mW (clock 3.94 mW both), IR drop 0.62% both, placed cells 55,689 both.
``frozen``: cells added, removed, resized and moved 0, nets rerouted 34
(the change's nets), base layers, placement, pins, pin order, outline,
clock tree and the layers M6, M7, V5 and V6 unchanged; equivalence with the
patched RTL proved. 13 spare cells used (``make metal-paths``: worst setup
slack through them 227.5 ps, worst hold 21.2 ps, cell delay 23.9 to 130.6
ps at the slow corner, against DR-39's estimate of about 115 ps for a
one-gate fix; no hold cell was needed, so DR-35's hold gain is not
measured). The routing passes converged in three (17, 4, 0 new faults).

Release 1.2 rebuilt: the base's 5_3_eco to 6_final databases, DEF and
netlist are byte-identical to run 020's, and its GDS equal by XOR (``make
metal-only``-style XOR of run 020's against run 021's: PASS), so the
congestion-report change of the ECO rounds left 1.2 unchanged.

.. image:: 021-ecc-metal1.png
   :width: 120
   :alt: Revision's metal revision 1, run 021, spare cells used in red

What failed or went unchecked
-----------------------------

* The base's metal revision 1 (above). A dev run on run 020's layout had
  shown the same first two passes; a fifth pass, or releasing held nets
  earlier, was not tried.
* DR-49, DR-56 and DR-57 stay open (design review).
* The CI dry run on bd1b45e failed ``transfer-bad`` (a path prefix), fixed
  in 82bdeb0; no CI dry run was made after that fix.
