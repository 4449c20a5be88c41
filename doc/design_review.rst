Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it for ordinary operation, limits and
mode changes, and budgets. Findings DR-1 to DR-14 were fixed in the plan
before the RTL was written. DR-15 to DR-19 come from a second review of the
plan, made after the RTL was written, and were fixed in the specification, the
RTL and the bench. DR-20 to DR-24 come from a review of the rules of the
revision with ECC allowance, made after the base revision's RTL freeze from
the requirements and the documents alone. They were fixed in the
specification, the interface document and the integration notes before the
revision's RTL was written, and their bench cases are in the revision's test
plan (specification, section Revision with ECC allowance). DR-25 to DR-33
come from a review of the clock distribution of release 1.1 (specification,
section Clocking), made from the requirements and the specification alone
after the distribution's first tree-stage runs. DR-34 to DR-48 come from a
review of release 1.2's spare cell plan and of the transfer rule between the
clocks (specification, sections Spare cells and Clocks and resets), made
from the requirements and the specification alone before the release run.
Their delays are the review's estimates from the kit's tables and the
platform's wire values, not measurements. DR-49 to DR-56 come from a review
of the register change (the metal revision in ``ID``, OKAY for unmapped
reads, ``BUSY`` over words in flight), made before its RTL from the
requirements, the specification, the interface document and the change
alone, by working its cases edge by edge. DR-57 was raised afterwards, while
the change was mapped onto the layout, and does not occur. Each finding names
the bench case or run that shows the fix. The bench runs are those of the
top-level testbench (``+test=`` names).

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
     - ``fail_ready`` keeps a reserve of three words' worst case in the
       line queue. The cluster and singles queues became write registers
       with DR-19.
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
     - The ECC bit is latched at the first fail, and a lone bit is decided
       from its partner word before it is counted (DR-17).
     - Revision's test plan, cases DR-9 and DR-17. The base revision reserves
       the ``ECC`` bit.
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
       synchronized reset, whose assertion is synchronized too since DR-18;
       core-domain accesses during a core reset alone complete with SLVERR.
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
   * - DR-15
     - serious
     - With 4 spare rows and 8 spare columns, eight bad bit-columns on rows 0
       to 5 and four dead rows 100 to 103 arrive in row order. Row 4's count
       still holds the fails that its own word's column flags cover, so its
       second word flags it against the 4 columns left, and the dead rows
       then make five must-repair rows. The region is called unrepairable.
     - A line's count holds its counted fails plus the crossing lines
       flagged before the first of them, and is compared with the spare
       total, which compares its fails less the crossing lines flagged since
       with the spares left. Row 4's crossing columns were flagged after its
       first word, so it stays unflagged. The solver's reclassify step
       applies the spares left to exact counts. Cause 2 is never raised.
     - Bench case of this region in ``review_flags``, with the outcome
       asserted, and the counter cases 1 to 4 there, each a line that must
       flag against the spares left.
   * - DR-16
     - serious
     - Region 0 closes with cluster entries still queued, and empty regions
       1 and 2 close behind it. Close markers that leave the list queues out
       of order would let a solver take a later session first, and the
       output, which sends sessions in close order, would stall.
     - Closes wait in one queue in the order of their ``last`` words, and
       only its head is dispatched once every list queue has written its
       entries. The design had this already.
     - Bench case of the three closes with a backlog, checking close order
       and later traffic.
   * - DR-17
     - serious
     - In ECC mode 29 lone bits in 29 codewords fill a 16-entry candidate
       partition, and the other 13 take spares, so a good device is
       rejected. A larger list only moves the limit, and the final revision
       cannot grow the outline.
     - The source sends both words of a codeword back to back, and the
       classifier decides a lone bit from its partner word without storing
       a candidate. The base interface states the order.
     - Revision's test plan, case DR-17, with the pairing of DR-21 and DR-23.
   * - DR-18
     - serious
     - A reset input asserted near a clock edge reaches the synchronous
       resets, the output gates and the other domain directly, so a register
       can take a mix of its old and reset bits (``SPARES.ROWS`` read as 7)
       and a region latches spares that do not exist. Zero-delay simulation
       and sign-off do not show it.
     - Reset assertion is synchronized as well as release, and the
       synchronized reset drives the synchronous resets, the output gates
       and the reset status read across domains.
     - ``resets`` run asserts the edge at which each ready and valid output
       falls, and the case of an AXI reset as a region's first word arrives.
   * - DR-19
     - serious
     - Words that fail DQs in all four groups write four cluster entries
       each into one bank's macro, which takes one a cycle, so sustained
       words in regions 0, 4, 8 and 12 halve the fail rate.
     - A region's cluster entries are striped over the four macros by index,
       so one word writes at most one entry to each.
     - Bench case of the four regions interleaved, asserting one accepted
       word every two cycles.
   * - DR-20
     - serious
     - ECC on, ``SPARES`` 4 and 8. Rows 0 to 4 fail bits 0 and 1 at column 0,
       which flags bit-columns {0,0} and {0,1}. Rows 5 to 15 fail bit 0 at
       column 0 and one bit at column 1. Each odd word's bit has a partner
       with a fail, so 11 singles are stored against 10 spares left after the
       two column repairs, and the region is called unrepairable. After those
       repairs each codeword has one uncovered bit, which the device
       corrects, so 2 spares repair it.
     - A bit is correctable when it is the only uncovered fail of its codeword
       after the repairs chosen. Every matcher entry compares its codeword
       with the other entries and is cleared without a spare once no other
       uncovered fail shares it, checked before each reclassify decision.
       Reclassify then leaves no entry for matching, so a partner covered by
       any assignment is seen, and the select loop is unchanged. Singles are
       stored as cluster entries and cause 3 is not raised in ECC mode.
     - Revision's test plan, three DR-20 cases: 2 spares for the region above,
       no third spare with one such row, and a case with no spare row left in
       which the partner of each assigned column takes no spare.
   * - DR-21
     - serious
     - The rule made the fail-capture block send a zero-mask partner word for
       every codeword with a fail while ``CTRL.ECC`` is set, a register that
       it cannot see. 1,000 isolated single-bit fails then take 2,000 words,
       one fail-carrying word every four cycles against the required one
       every two.
     - No padding words and no duty that depends on ``CTRL.ECC``. For both
       revisions the interface states the order: each word at most once a
       session, and both words of a codeword that both hold fails back to
       back, even address first. The base ignores the order.
     - Revision's sustained run of 1,000 isolated single-bit fails,
       ``fail_words_per_kcycle`` at least 500 with no assignment.
   * - DR-22
     - serious
     - Bit 3 of row 7, column 2 is corrected, and later the same codeword
       comes again with bit 9 of column 3 alone, which is corrected too. The
       codeword has two failing bits and takes no spare.
     - The at-most-once rule and the back-to-back rule are requirements on
       the source, in the interface and the integration notes, with what a
       repeat does: the base counts it again, which can waste spares but
       leaves no fail uncovered, and the ECC revision can miss a repair.
     - Revision's test plan, DR-22 cases: a word repeated five times with
       ``CTRL.ECC`` clear, and the stated miss with ``CTRL.ECC`` set.
   * - DR-23
     - serious
     - The even word is accepted at edge 0, a write that clears
       ``CTRL.ENABLE`` stops ``fail_ready``, and the odd word with one bit is
       accepted at edge 42. It finds no partner two cycles before it and
       takes a spare, and 13 such codewords give cause 3. A line-queue
       hold-up does the same.
     - A lone bit is decided against the last word accepted before it and,
       for an even word, the next word accepted after it, held across stalls.
       An even word with one bit waits for the next word, and its flag word
       is sampled at the third edge after that word's acceptance, within 5
       cycles of the word that completes the codeword.
     - Revision's test plan, DR-23 cases: partners split by an ENABLE stall
       and by a line-queue stall, and lone bits across a stall. The bench
       checks the waiting word's flag edge.
   * - DR-24
     - serious
     - With padding, an even word with one bit and ``last`` closes its region,
       and its zero-mask partner then blocks the port for hundreds of cycles
       and opens a stray session.
     - Without padding, ``last`` goes on the final word reported for the
       region, and a lone bit in an even word with ``last`` is decided at
       once.
     - Revision's test plan, DR-24 cases: ``last`` on an even word with one
       bit, and on an odd word that completes a two-bit codeword.
   * - DR-25
     - serious
     - The SRAM lead of 50 ps is set at the slow corner. Buffers run at 0.54
       to 0.59 of their slow delay at the fast corner, so the lead is about
       28 ps there, while the SRAM's hold from its typical-only view stays
       55 ps with the derate: an estimated -9 ps for the mean input register.
     - None in the plan. The tree stage's hold repair takes up what remains,
       and its report counts the hold buffers on SRAM inputs.
     - Run 016: no hold buffer on an SRAM input at the tree stage of either
       revision; sign-off's hold at the fast corner.
   * - DR-26
     - serious
     - Port budgets count from the mean arrival of the port registers, and
       the plan holds the spread to 60 ps, so a port register could stand
       59.4 ps from the mean, past 30 ps and 5% of the period.
     - None in the plan. Sign-off's ``clocks`` check holds every port
       register at every corner.
     - Run 016: on the revision's final layout ``clocks`` fails on one port
       register, ``u_bank1.row_word[6]`` at 60.2 ps from the mean at the slow
       corner against 58.8 ps; open.
   * - DR-27
     - serious
     - Chains walked from north to south would meet the ``axi_clk``
       flip-flops first and pass from ``axi_clk`` to ``clk`` without a
       latch.
     - Not a fault of the design: each chain takes its ``clk`` flip-flops
       first. The plan now says so.
     - Scan stitching of run 016 (one lockup latch); the scan shift of the
       final netlist.
   * - DR-28
     - serious (estimate)
     - The ``clk`` and ``axi_clk`` trunks run 2.4 um apart over 306 um. If
       they route on adjacent tracks, coupling could move odd ``clk`` edges
       against even ones by tens of ps, which sign-off does not analyze.
     - Run 016 routed the trunks without spacing rules. The global routing
       stage now gives the trunk, branch and tap driver nets of both clocks,
       and the two clock ports' nets, twice the spacing on the clock layers
       M4 to M7. A first rule of twice the width and spacing on every layer
       made detailed routing two and a half times slower (run 017). Since
       release 1.2 the rule finds its nets by the distribution's structure,
       so copies of tap drivers that the leaf repetition makes are held too.
       Coupling itself is not analyzed by the flow or by sign-off, so the
       size of the remaining effect is not known.
     - Run 017: the stage's log lists the nets under the rule, and the
       stage fails if it finds fewer than the distribution's 18. Releases
       1.1 and 1.2 were signed off with the rule (runs 019 and 020).
   * - DR-29
     - serious
     - The plan states no transfer rule for signals between ``clk`` and
       ``axi_clk``, and the core cannot know the phase of ``axi_clk``: a
       one-cycle ``clk`` pulse can be missed and a one-cycle ``axi_clk``
       strobe seen twice.
     - Every signal between the domains is a level held in a flip-flop of
       its source domain or a decode of such flip-flops, and no pulse,
       strobe or toggle crosses. The specification (section Clocks and
       resets, Transfer between the clocks) lists each signal, how long it
       is held and the edge from which the other domain uses it. The RTL was
       read against that list and left as it is.
     - ``make transfer``: the block in mid-traffic with ``axi_clk`` rising on
       each of the two ``clk`` phases after the core reset's release, AXI
       writes of ``SPARES`` and ``CTRL.ENABLE`` landing on the edges of open
       regions' words, and reads of the status and counters, checked against
       the rule (0 failed in both phases, in CI). ``make transfer-bad``
       delays both settings by one ``clk`` edge and must fail in each phase.
   * - DR-30
     - minor
     - The two clocks share no clock path, so paths between them get the
       derate on their whole insertion, and the plan states no tolerated skew
       between the two clock pins.
     - The integration notes state that the block is timed with the two
       clock pins' rising edges aligned, and that any skew between them at
       the pins comes out of the crossing paths' margins.
     - Sign-off's setup and hold of run 016, crossing paths included.
   * - DR-31
     - minor
     - The insertion derivation's stage delays did not add up to its tap
       arrivals (five stages of 30 to 37 ps after 50 ps give at most 235 ps,
       not 262 ps), and it placed the largest branch on a 50 by 60 um area
       that the spine beside a bank does not have.
     - The derivation is restated from the measured stage delays, with the
       branch's real extent.
     - Run 016, tree stage report.
   * - DR-32
     - minor
     - The balance window of 12 ps is finer than the smallest cell (about
       20 to 28 ps), so a branch can overshoot the latest branch.
     - One pass against a fixed target: a branch ends up to about 15 ps
       behind the latest, and the plan states the 30 ps band.
     - Run 016, tree stage: register spread of 47.6 ps at the slow corner.
   * - DR-33
     - minor
     - The Clocking section placed the reset synchronizers in the north
       section, and the Floorplan section fixes the core one at the centre of
       the spine.
     - The Clocking section names only the ``axi_clk`` synchronizer in the
       north section.
     - CI floorplan check.
   * - DR-34
     - moderate
     - The XOR2 and XNOR2 spares were planned for the classifier's and the
       matchers' compares, which exist 64 times. A fault there needs at
       least 64 new cells, and the 26 groups of the first plan held 52 in
       all, 12 of them by the east window.
     - The plan states that the spares serve logic that exists once (unit
       control, the register slave, ports) and that a change to the
       replicated logic is not a metal-only change.
     - Plan text only. No rehearsal of a metal-only fix was run.
   * - DR-35
     - moderate
     - A hold fix through a group 30 um away gains about 33 ps at the fast
       corner with the planned BUFx4f, the kit's fastest buffer, and costs
       about 75 ps of setup at the slow corner.
     - One BUFx4f of each group is replaced by ``HB4xp67_ASAP7_75t_R``,
       about 85 ps a hop at the fast corner.
     - The floorplan check's mix per group on the placed and final
       databases of run 020. The hold gain was not measured.
   * - DR-36
     - moderate
     - The nearest register leaf of a spare flip-flop may be a gated one,
       which updates it only while that gate is on. The ``axi_clk`` leaves
       are all in the north band, about 70 um of clock wire (about 54 ps of
       slew, over the routed 50 ps) from a group at 276 um.
     - The plan asks for a free-running leaf or a gate whose enable suits
       the fix, and takes ``axi_clk`` registers from the groups of the north
       band and the two below it.
     - Plan text only. The distance of each group to the nearest leaf of
       each kind is not reported.
   * - DR-37
     - moderate
     - One tie cell drives 39 inputs (about 35 fF) under ``dont_touch``,
       which the flow cannot repair if a fanout limit applies.
     - None needed: neither the kit's Liberty nor the constraints limit
       fanout, the net never switches, and freeing one input in a fix
       leaves the others on the net.
     - Sign-off's ``electrical`` check of run 020.
   * - DR-38
     - moderate
     - A fix must clear ``dont_touch`` to reconnect a spare, and nothing
       then stops a repair or placement step from moving or resizing cells,
       which would change the base layers.
     - A metal-only fix runs no placement or repair step, and the
       metal-only change check compares every instance's cell, place and
       orientation and the base layers of the two GDS.
     - ``make metal-only`` on run 020's final layout against itself, and
       ``make metal-only-bad`` on copies with one cell moved and one cell
       changed.
   * - DR-39
     - minor
     - The 30 um reach is taken to a group's centre, and its gates lie up to
       2.5 um further. A one-gate fix at the farthest cell costs about
       115 ps at the slow corner, almost all of it in the cells.
     - The plan gives the reach to the centre, the distance to the farthest
       gate and the cost, and so limits fixes to paths with that slack or to
       hold.
     - The floorplan check's reach on run 020's placed and final layouts.
       No slack histogram was made.
   * - DR-40
     - minor
     - The AO21 was listed as a mux, which it is not. With a flip-flop that
       has only an inverted output and no reset, a register with an enable
       and a reset takes three cells.
     - The table and text give the AOI22 with an inverter as the mux and the
       recipe for such a register.
     - Plan text only.
   * - DR-41
     - minor
     - The plan kept a spare flip-flop that a fix uses out of the chains,
       which leaves it untested, though a fix needs new patterns anyway and
       one more flip-flop keeps the chains balanced.
     - A fix links the flip-flop into the nearest chain of its domain.
     - Plan text only. No chain was changed.
   * - DR-42
     - minor
     - The greedy cover is not the fewest groups, and left pairs of groups
       1 to 9 um apart.
     - Groups that one footprint can replace are merged after the cover,
       which took the plan from 26 groups to 21.
     - The floorplan of run 020 and the floorplan check against the plan.
   * - DR-43
     - minor
     - Each group filled its two rows without a free site, the densest pin
       area of the block, where a fix must reach M1 pins under the tie
       net's wires.
     - A free site follows each cell of a group.
     - Routing and DRC of run 020. A fix's routing was not tried.
   * - DR-44
     - moderate
     - The section Pipeline called the phase bit free-running with
       acceptance at even edges, and the transfer rule counts from the core
       reset's release with acceptance at odd edges, which swaps the rule's
       outcomes between the two phases.
     - The section Pipeline states the RTL's behaviour: the bit is cleared
       by the core reset and its acceptance edge is odd when counted from
       the release.
     - ``make transfer`` in both phases and the four-state run.
   * - DR-45
     - moderate
     - "The core uses the new value from edge *E* + 1" does not hold for
       ``CTRL.ENABLE``: a word can still be accepted at *E* + 1 in phase 0,
       since ``fail_ready`` is registered.
     - The rule says which flip-flops sample at *E* + 1 and states the
       acceptance edges after a clear and a set in each phase.
     - ``make transfer``: three clear and set bursts of ``CTRL.ENABLE`` in
       each phase, acceptance edges checked against the rule.
   * - DR-46
     - moderate
     - ``STATUS.OPEN`` is a decode of the region states, so in phase 0 a
       region closed by a word accepted at *F* - 1 might show in a read at
       *F*, against the stated *F* - 2.
     - None. The rule stands as the RTL gives it.
     - ``make transfer`` compares each of 700 to 770 reads a phase with the
       rule, 0 failed. The run does not count whether a read in phase 0 met
       a closing word at *F* - 1, so the case is not shown to be hit.
   * - DR-47
     - moderate
     - No window is stated for skew between the two clock pins, and the
       outside divider may add tens of picoseconds to ``axi_clk``.
     - As DR-30: the integration notes state that the block is timed with
       the two pins' rising edges aligned, and that any skew between them
       comes out of the crossing paths' margins.
     - Sign-off's setup and hold of run 020, crossing paths included. A
       skew window is not modelled.
   * - DR-48
     - minor
     - The argument that no write is missed rested on a setting held for at
       least three cycles, which depends on the slave's handshake.
     - The argument rests on every ``axi_clk`` value lasting at least two
       ``clk`` edges.
     - ``make transfer``.
   * - DR-49
     - serious
     - Revision, ``CTRL.ECC`` set. A waiting word is accepted at 401 and
       ``CTRL.ENABLE`` is cleared at 402. The word stays in flight until the
       next clean word, so every ``STATUS`` read from 404 on returns ``BUSY``
       = 1, and a host that waits for ``BUSY`` = 0 before it sets
       ``ENABLE`` again never ends. The same holds with an idle source, or a
       ``last`` word discarded for reserved bits.
     - The specification settles that ``BUSY`` covers the waiting word,
       however late its partner comes, because its flag word is still owed
       (section Busy status), and the interface document and integration
       notes tell software to stop streams at session ends or bound the
       poll. Not taken: the review's ``STATUS.WAITING`` bit, a fourth change
       to the register map that the release does not carry. Open.
     - ``+test=axi`` in the revision's bench (``tb/axi_cases.svh``): a
       waiting word held by ``ENABLE`` clear keeps ``BUSY`` at 1 until its
       partner, and a core reset during the wait clears it.
   * - DR-50
     - moderate
     - ``BUSY`` = 0 gives final counts only in a read accepted after the
       write that clears ``ENABLE``: a read accepted at the same edge *E*
       can return 0 while a word is accepted at *E* + 1.
     - The specification and the interface document state the procedure:
       wait for the write response, and a read accepted at *F* >= *E* + 2
       sees every word; the counts hold until ``ENABLE`` is set again.
     - ``make transfer``: every read in both phases against the rule, with
       ``ENABLE`` cleared and set in mid-traffic; ``make transfer-bad`` fails
       with ``CTRL.ENABLE`` one edge late.
   * - DR-51
     - moderate
     - A word discarded for reserved bits: the change ends its span when
       ``FIELD_ERRORS`` counts it, a uniform five-edge span does not, and the
       two readings differ at two reads in each phase.
     - The discarded word is in flight after its acceptance edge alone (it
       has no flag word), stated with the per-phase rule.
     - ``+test=axi`` (``tb/axi_cases.svh``) and ``make transfer``.
   * - DR-52
     - moderate
     - No per-phase rule for the new term: in phase 1 a read at the
       acceptance edge does not see the word, and each phase sees every
       other pipeline edge.
     - Specification, section Busy status: the reads that show a word in
       each phase, and the pipeline state that each sees.
     - ``make transfer`` in both phases.
   * - DR-53
     - moderate
     - The register map ("a solver is working"), the transfer table (the
       output registers) and the change (the output queue) gave different
       terms of ``BUSY``; with ``sol_ready`` held low the map predicts 0
       while ``SESSIONS`` is still to change.
     - The register map, the transfer table and section Busy status list the
       same terms: closed regions, the output queue and registers, words in
       flight (see DR-57 for the solver).
     - ``+test=axi`` (``tb/axi_cases.svh``): after a session's
       ``last`` word, ``BUSY`` reads 1 in every read until the receiver
       takes the status word, then 0; the transfer bench predicts ``BUSY``
       from the same terms.
   * - DR-54
     - moderate
     - A 1.2 driver that compares the whole ``ID`` rejects 0x4452_0101, and
       the metal revision counts metal fixes on one set of base layers.
     - The register map defines the fields and gives 0 for the layouts of
       releases 1.0 to 1.2, and the integration notes tell drivers to
       compare bits 31:16 and 7:0 only. The field stays the metal revision,
       as the change asks.
     - ``+test=axi`` (``tb/axi_cases.svh``): ``ID`` in both revisions, and
       bit 8 against ``SPARES`` and ``STATUS`` in the same run.
   * - DR-55
     - minor
     - "The whole window" was not defined, nor whether 0x408 aliases ``ID``
       or what an unmapped read returns during a core reset.
     - The interface document defines the window as 0x000 to 0xFFC with
       every address bit 11:2 decoded, and gives the responses as a table,
       with rows in Where requests meet.
     - ``+test=axi`` (``tb/axi_cases.svh``): a sweep of unmapped offsets
       with the core running and in reset.
   * - DR-56
     - minor
     - A dump during a core reset still takes SLVERR on ``STATUS`` to
       ``FIELD_ERRORS``, and the driver cannot see the reset first.
     - Stated in the interface document and the integration notes. Not
       taken: a core-in-reset bit in an ``axi_clk`` register, which the
       release does not carry. Open.
     - ``+test=axi`` (``tb/axi_cases.svh``): core registers in core reset.
   * - DR-57
     - none
     - Raised: a solver that has read its session's lists reopens the region
       (on its ``loaded`` pulse) and works for up to several hundred cycles
       before its words reach the output, with ``BUSY`` at 0, so
       ``SESSIONS`` would not be final at ``BUSY`` = 0. The case does not
       occur. The solution output takes the session into its close order
       queue at the edge after the solver's start pulse, while the region is
       still closed, and that queue and the output registers are terms of
       ``BUSY`` until the status word is taken.
     - No fix needed. The specification (section Busy status), the
       interface document and the integration notes state that ``BUSY`` = 0
       also means that every closed session's status word has been taken.
       Closed.
     - ``+test=axi`` (``tb/axi_cases.svh``): after a one-word session's
       ``last`` word, ``BUSY`` reads 1 in every read, while the solver runs,
       until the status word is taken. No bench case reads ``STATUS``
       through a long reclassify phase.
