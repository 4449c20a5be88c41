Run 001: first synthesis and the choice of SOLVERS
==================================================

The full RTL of commit 2872a6d was synthesized with the flow's settings
(``flow/config.mk``: slow corner, LVT, RVT and SLVT, no adder map,
``-noabc``) once for each allowed number of solvers, with ``SOLVERS`` set
through the top parameter. The figures are Yosys's ``synth_stat`` totals,
macros included.

.. list-table::
   :header-rows: 1

   * - ``SOLVERS``
     - Cells
     - Area um2 (14 macros included)
     - Flip-flops and clock gates
   * - 1
     - 53,275
     - 18,242
     - 11,395
   * - 2
     - 64,630
     - 19,960
     - not counted
   * - 3
     - 76,857
     - 21,740
     - 17,014

One solver with its matcher is about 11,400 cells. The four counter banks
(about 6,000 cells each) and the classifier (about 12,500 cells, of which the
list write queues hold about 2,200 flip-flops) make most of the rest.

The placed count was estimated from a placement of the two-solver netlist
by the flow of the same day: 64,630 synthesized cells became 71,608 placed
cells (taps, buffers and repair included), 10.8% more. With the same growth,
one solver gives about 59,000 placed cells and three about 85,000, before the
clock tree and the hold buffers. One solver is nearest the planned 49,000 and
still overshoots it by about 20%, so ``SOLVERS`` is set to 1 and the function
is left as it is.

With one solver, the workload's first form, which closed a session every 54
cycles on average (sessions of 12 to 42 words), ran out of open regions:
``ERROR cycle 2922: no region open for the workload``. A session with many
stored fails keeps the solver busy for several hundred cycles. The workload
now uses sessions of 150 to 350 words, and the specification's performance
section states the limit. The random runs still close sessions every few
words and wait for regions to reopen.
