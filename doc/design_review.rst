Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it for ordinary operation, limits and
mode changes, and budgets. Each finding below was fixed in the plan before the
RTL was written, and each names the bench case or run that shows the fix. The
bench runs are those of the top-level testbench (``+test=`` names).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - Rows 10, 20 and 30 fail with full masks at column 0. Covered bits keep
       raising the column counts, so row 30's word flags all 64 bit-columns
       against 2 spare rows left and a region that three spare rows repair is
       called unrepairable.
     - Only uncovered fails count. A bit on a column at 15 adds nothing to its
       row, and a word whose row is or becomes must-repair adds nothing to its
       columns.
     - Bench case with three dead rows, repairable with three spare rows,
       checked against the model.
   * - DR-2
     - serious
     - The same word queues 65 line entries for a 16-entry partition, and a
       fifth must-repair row takes spares left below zero.
     - A region whose must-repair lines exceed its spares in either direction
       is unrepairable at once and writes no more entries. Spares left
       saturate at zero.
     - Bench cases with 5 must-repair rows and with 9 must-repair columns.
   * - DR-3
     - serious
     - Word A flags a row and word B two cycles later brings a column to 4.
       Spares left kept three cycles away make B miss its flag.
     - Spares left of each region live in its bank and are updated between
       edges 3 and 4.
     - Bench case of back-to-back words in one region, and across regions of
       one bank.
   * - DR-4
     - serious
     - Word A accepted at edge 0 and word B for the same bank at edge 3: B's
       read at edge 4 collides with A's write-back.
     - Acceptance only at even edges of a free-running phase bit.
     - Bench runs with random gaps of 0 to 3 cycles on one counter word.
   * - DR-5
     - serious
     - The queue reserve ignores two words in flight, and sustained four-group
       words overflow a cluster queue.
     - ``fail_ready`` keeps a reserve of three words' worst case.
     - Bench run of sustained four-group words into one cluster list, every
       solution checked against the model.
   * - DR-6
     - serious
     - A word two cycles after a region's ``last`` word is classified into the
       closed region; a solver starts before the last entry is written; the
       counter clear races the last write-back.
     - The ingress closes the region on accepting ``last``; the close travels
       behind the session's entries; the clear starts after the last
       write-back.
     - Bench cases for each of the three orders.
   * - DR-7
     - serious
     - A word for a closed region held after acceptance misses the 5-cycle
       flag limit.
     - ``fail_ready`` is registered and rises only for a presented word whose
       region is open, so no word waits after acceptance.
     - The bench checks the flag latency of every accepted word, including the
       first after a reopen, and prints the worst.
   * - DR-8
     - serious
     - With ``sol_ready`` low, one region closes, reopens and closes again, and
       two solvers interleave the two sessions.
     - Every close carries a sequence number and the output sends one
       session's words together, in close order.
     - Bench case with ``sol_ready`` low across two sessions of one region.
   * - DR-9
     - serious
     - In ECC mode, lone fails in one bit-column flag it and many lone fails
       are called unrepairable; the ECC bit read live can change within a
       region.
     - The ECC bit is latched at the first fail, single-bit words are
       candidates that count toward no limit until the solver compares
       codewords, and the rules are reviewed again before that revision.
     - Final revision's bench. The base revision reserves the ``ECC`` bit and
       the candidate bit of the singles entry.
   * - DR-10
     - serious
     - A region has at most 12 assignments and needs at least 24 cycles of
       input, so a whole-run assignment rate cannot exceed 500 a kcycle.
     - The figure counts the matching phase only, with one solver working
       alone.
     - Bench run ``solo``, which prints ``assignments_per_kcycle``.
   * - DR-11
     - serious
     - 1,606 SRAM inputs each need about 55 ps of hold, about 8,000 buffers,
       which appear only after the clock tree and would distort the choice of
       ``SOLVERS``.
     - Each SRAM is clocked about 50 ps ahead of its input registers by useful
       skew, and ``SOLVERS`` is chosen on the expected placed count.
     - First clock tree run; the synthesis run record gives the placed-count
       estimate.
   * - DR-12
     - minor
     - A ready flop keeps its value until the first edge after reset falls;
       AXI accesses to core-domain registers are accepted during a core reset.
     - Ready and valid outputs are gated after their last flop by the
       asynchronously asserted synchronizer output; core-domain accesses
       during a core reset alone complete with SLVERR.
     - Bench run ``resets``: each reset alone in mid-traffic with a transfer
       offered at the asserting edge, and an access in the first cycle after
       each reset ends.
   * - DR-13
     - minor
     - The sign-off utilization figure counts the macros, and its power adds
       4 mW to the SRAM Liberty's own 2.4 mW.
     - Utilization is measured by the project's floorplan check as cell area
       over core area less macro area. The added power stays, which makes the
       drop analysis pessimistic.
     - Floorplan check in CI; the README notes the pessimism.
   * - DR-14
     - minor
     - The legs to the end banks are 160 to 190 um, and two 1,180 ps AXI
       budgets exceed the 2,352 ps period for a path from an input to an
       output.
     - Every output is registered.
     - Placed timing report lists the leg paths; the constraint check finds no
       port-to-port path.
