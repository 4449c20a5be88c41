Run 008: first routed database, from the clock tree of run 007
================================================================

The clock tree database of run 007 (RTL of ed3ac73) was taken through global
routing without its timing repair, detailed routing, fill and GDS, to try the
later stages before the RTL changes of the second review reached the flow.
The layout and timing checks of ``signoff run`` were then run on it with
``--only``. The function and logic checks were left out, because the RTL had
changed since that netlist.

Global routing on M2 to M7 had no overflow (M3 at 54% of its resource, M2 at
38%). Detailed routing converged in 64 iterations at most::

  Completing 100% with 13356 violations.
  Completing 100% with 2311 violations.
  ...
  Completing 100% with 0 violations.
  [INFO DRT-0267] cpu time = 04:42:59, elapsed time = 00:40:16, memory = 10078.14 (MB), peak = 11641.53 (MB)

Routed and extracted, setup was -97.3 ps at the slow corner and hold -64.7
ps at the fast corner, against -115.3 and -61.1 at global routing. sign-off
gave the same figures (``setup/func/SS: -0.097324 ns``, ``hold/func/FF:
-0.064741 ns``).

What the run found
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Seen
     - Cause
     - Fix
   * - ``[ERROR DPL-0050] No fillers found for RVTN.``
     - The filler placer matches each gap to its neighbours' threshold
       voltage and was offered only LVT fillers.
     - ``final.tcl`` offers the fillers of all three flavours.
   * - ``parasitics``: 1,187 nets with no or partial parasitics, all named
       ``fanout_*``
     - The fanout tree's buffers share their output nets' names, and a SPEF
       reader takes the instance for the net.
     - ``global_route.tcl`` renames every instance whose name equals a net's.
   * - ``electrical``: 5 pins over the 320 ps slew limit
     - x1 drivers on long nets. The placement estimate of the worst net
       gave 15 fF, global routing 24 fF.
     - The flow's own constraints hold data nets to 150 ps of slew.
   * - ``constrained`` and ``sdc`` on ``rst_n`` and ``axi_rst_n``
     - Timed by an input delay of zero, which sign-off reads as a
       synchronous port with its hold cut.
     - The functional and shift constraints bound them by ``set_max_delay``
       as asynchronous inputs, and the flow's own constraints add the input
       delay that its unconstrained-endpoint check needs.
   * - The GDS step failed on four klayout warnings
     - Every SRAM is an empty cell by ``GDS_ALLOW_EMPTY``, and klayout says
       so.
     - Those four lines are expected; any other warning still fails it.

``placement``, ``grid``, ``macros``, ``routing``, ``antenna``, ``drc``,
``lvs``, ``corners``, ``clocks`` and ``exceptions`` found nothing but their
pending rows. LVS traced the GDS's metal to the cells' pins, since the kit has
no LVS deck, and the SRAMs are black boxes taken as their LEF pins. The DRC
deck ran on 61 of the die's 304 windows (42 minutes) and left out 29,629
markers in 16 rules that stock blocks break too::

  FAIL  drc          3 of 4 items passed, 2549 s
          fail pending/*: nothing fails under the pending row derbylite_ra:drc: remove the row
          note: the deck ran on 61 of the die's 304 windows; --seed draws others

The hold misses are those of run 007: scan links and SRAM inputs next to late
branches. The clock tree stage of run 009 sizes the clock gates and frees the
kit's delay cells for hold repair.
