Derbylite-RA specification
==========================

Derbylite-RA is the repair analysis engine for one DRAM device under test. The
device has 16 repair regions of 1,024 rows by 1,024 bit-columns, and each
region has up to 4 spare rows and 8 spare columns. The engine takes fail words
from the fail-capture block, keeps saturating fail counts for every row and
bit-column, reports lines that must be repaired as soon as they are known, and
stores the remaining fails in lists. When a region's last word arrives, a
solver reads the lists and decides which spare replaces which line. The ports,
word formats and registers are in the Derbylite-RA interface document. The
approach is the two-stage must-repair and most-repair analysis of "Built-in
self-repair strategy with must and most redundancy analysis" (sections
"Notation" and "Proposed BISR architecture"). The list sizes follow its rule 2.

The design is the module ``derbylite_ra`` with one parameter, ``SOLVERS``,
the number of solvers (1 to 3). It is set to 1, the value whose placed cell
count comes nearest the planned 49,000 cells. The outputs do not depend on
``SOLVERS`` except in timing.

The planned size with one solver is about 50,500 placed cells, taps aside,
against the requirements' estimate of 49,000. Run 010 placed 50,456 cells
(scan flip-flops and repair buffers included, and 3,241 taps and end caps
besides) from 45,758 synthesized cells. The clock tree and hold repair then
add about 5,000.

Regions and sessions
--------------------

A region is open, active or closed.

* An open region has no stored state. Its counters are zero.
* The first accepted word of an open region makes it active. The region then
  latches ``SPARES.ROWS`` and ``SPARES.COLUMNS`` as its spare rows and spare
  columns, and sets its spares left to the same values.
* The accepted word with ``last`` set makes the region closed, at once, so no
  later word of the region is accepted. A ``last`` word that is also the
  region's first word makes it active and closes it.
* A closed region opens again when its counters are cleared and a solver has
  read its lists.

A session is the span of one region from its first word to its ``last``
word. Its close number is the count of sessions closed before it since the
core reset, modulo 256.

Counters
--------

Each region has a 4-bit count for each of its 1,024 rows and 1,024
bit-columns. A count of 15 marks a must-repair line, and a count of 0 a line
with no counted fail. Any other count is the number of the line's fails that
were uncovered when they arrived, plus its base: the region's must-repair
crossing lines when the first of those fails arrived. A fail is covered when
its row or its bit-column is must-repair.

An accepted word (region *g*, row *r*, column *c*, mask *M*) is classified as
follows, with *R* the count of row *r*, *C(d)* the count of bit-column
{*c*, *d*}, and *rows_left* and *columns_left* the region's spares left before
this word.

1. If *R* is 15 the row is must-repair and every bit is covered. Nothing
   changes and the word flags nothing.
2. Otherwise the uncovered bits are *U* = {*d* : *M*\ [*d*] = 1 and *C(d)* <
   15}, and *n* is their number. With *n* = 0 nothing changes. Otherwise the
   new row count is *R'* = *R* + *n*, where a row with *R* = 0 takes the
   region's must-repair columns as *R*.
3. If *n* > *columns_left* or *R'* is greater than the region's spare
   columns, the row becomes must-repair. Its count is written as 15,
   ``row_flag`` is set, no column count changes and no column is flagged. The
   region's must-repair rows grow by one and *rows_left* falls by one. If
   *rows_left* was already 0, the region becomes unrepairable with cause 1
   and *rows_left* stays 0.
4. Otherwise the row count becomes *R'*. Each bit-column in *U* counts one
   more fail, *C'(d)* = *C(d)* + 1, where a bit-column with *C(d)* = 0 takes
   the region's must-repair rows as *C(d)*. It becomes must-repair when
   *rows_left* is 0 or *C'(d)* is greater than the region's spare rows. A
   flagged bit-column is written as 15 and its bit is set in
   ``column_flags``. With *k* columns flagged, *columns_left* falls by *k*.
5. The stored bits *S* are *U* less the columns flagged in step 4 (none in
   steps 1 and 3).

A crossing line flagged before a line's first counted fail covers none of
its counted fails, and one flagged after it covers at most one. The uncovered
fails of a line are therefore at least its counted fails less the crossing
lines flagged since the first of them, and the line is must-repair for
certain when that number exceeds the spares left across it. While the region
is repairable, its must-repair lines and spares left in each direction add
up to the session's spares, so that test is the count against the spare
total, as in steps 3 and 4. The word's own uncovered bits are uncovered fails
too, which gives the tests *n* > *columns_left* and *rows_left* = 0. A line
stays unflagged here only when crossing lines flagged since its first counted
fail cover fewer of its fails than their number. The solver's reclassify step
counts exact uncovered fails and assigns such a line with reason 1.

An unflagged row's count therefore never exceeds the spare columns and an
unflagged column's never the spare rows, so an unflagged row counts at most 8
fails and an unflagged column at most 4. A word that leaves its row
unflagged has at most *columns_left* uncovered bits, so step 4 never flags
more columns than are left, and cause 2 is never raised.

Steps 3 and 4 use the must-repair lines and spares left as the word before
it in the same region left them, including the word accepted two cycles
before it.

Lists
-----

The stored bits of an active region go to its lists, together with its
must-repair lines.

* Line list: one entry for each line flagged in steps 3 and 4, the row, or
  the flagged bit-columns in ascending DQ order. 16 entries a region.
* Singles list: when *S* has exactly one bit *d*, *U* has one bit, *R* was 0
  and *C(d)* was 0, the fail is a single. Its row and column had no uncovered
  fail before it, so no two singles share a row or a column and each needs a
  spare of its own. 16 entries a region.
* Cluster list: otherwise, one entry for each group of 16 DQs (0 to 15, 16 to
  31, 32 to 47, 48 to 63) that holds a bit of *S*, in ascending group order.
  64 entries a region. Entry *i* of a region is held by cluster macro *i*
  mod 4, so the entries of one word, at most four, go to four different
  macros.

The region's stored fails are the bits in its singles and cluster entries. A
region becomes unrepairable with cause 3 when a single would bring its singles
above its spare rows plus its spare columns, and with cause 4 when a word
would bring its stored fails above 64. A repairable region stores at most 64
fails, because its fails lie on at most 4 rows and 8 columns, an unflagged row
stores at most 8 fails and an unflagged column at most 4 (4 x 8 + 8 x 4).

A word that makes its region unrepairable writes none of its entries, and an
unrepairable region writes no more entries. Its counts, spares left and flags
go on as above, so every accepted word still gets its flag word. When one word
raises more than one cause, the region keeps the lowest. A region keeps its
first cause until its session ends.

Solving
-------

A closed region is taken by a free solver in close order. A region that is
unrepairable when it closes gets only its status word. Otherwise the solver
works in four phases and sends a solution word for each spare that it
assigns. Spares of each direction are used in index order from 0, and
*rows_left* and *columns_left* below are the session's spare rows and columns
less those already assigned.

Load
  The solver reads the region's stored fails into the matcher, one fail an
  entry, in this order: the cluster entries in list order, each entry's bits
  in ascending DQ, then the singles in list order. An entry's index is its
  place in that order, from 0. Each entry holds a row and a bit-column and is
  valid until a spare covers it.

Must-repair lines
  Each line-list entry, in list order, gets the next spare of its direction,
  with reason 1. Every matcher entry on the line is cleared.

Reclassify
  The solver repeats this step while it finds a candidate. For every valid
  entry *e*, in index order, it looks at the row of *e* and then the
  bit-column of *e*, and counts the valid entries on that line (*n*). A row is
  must-repair when *n* > *columns_left*, and a column when *n* > *rows_left*.
  The candidates are every must-repair line, and every other line with *n* of
  2 or more that has a spare left in its direction. The chosen line is the
  first candidate, in the order looked at, with the largest pair (must-repair,
  *n*), must-repair lines ranking above all others. If it is must-repair and
  its direction has no spare left, the session ends as unrepairable with cause
  5. Otherwise it gets the next spare of its direction, with reason 1 when it
  is must-repair and 2 otherwise, and its entries are cleared.

Matching
  While an entry is valid, the lowest valid entry gets a spare row on its row
  if one is left, else a spare column on its bit-column, with reason 3. Its
  line's entries are cleared in the same cycle, and the next entry is
  selected in the next cycle, so the matcher assigns one spare a cycle. When
  no spare is left and an entry is still valid, the session ends as
  unrepairable with cause 5.

The status word closes the session. It gives the cause (0 when repairable),
the spare rows and columns assigned in the session's assignment words, and
the fails stored in its lists. Assignment words that were sent before a cause
5 stand.

The order of words in one session is therefore the must-repair lines in list
order, the reclassify steps, the matching steps, and the status word.

Performance
-----------

The engine accepts one fail word every two cycles while regions are open. Each
word writes at most one entry to each cluster macro and to the singles macro,
through a one-entry write register beside each macro that writes ahead of any
solver read, so these lists never hold up a word. Only the line list can take
several entries from one word (a row, or up to 8 flagged bit-columns). Its
queue holds the entries of 6 words and writes one entry a cycle. A word is
accepted only while at most three words are queued or staged, since the
three accepted after that decision still push. The three words ahead then
have at most 22 entries left (the oldest has written two or more), so a word
is accepted at most 24 cycles after the word before it, against 2 at the
full rate.

A closed region reopens only after a solver has read its lists, and a solver
reads a session's lists only after it has finished the session before. A free
solver starts a session at the earliest 8 cycles after its ``last`` word is
accepted. With *N* stored fails, *L* line entries and *M* matching
assignments, the load takes *N* + *L* + 4 cycles, the must-repair lines
*L* + 1, each reclassify scan *V* + 5 for *V* valid entries at its start (2
with none), matching *M* + 1 and the status word 1. The scans include the last one,
which finds no candidate, and with ``CTRL.ECC`` set each repeated scan. Two
cycles after the status word is written, the receiver takes it (with
``sol_ready`` high) and the solver can start its next session. A session of 64
stored fails on 4 rows of 8 and 8 bit-columns of 4 scans 64, 56, 52, 44, 36,
28, 24, 20, 16, 12, 8 and 4 entries in its 12 reclassify steps and none in the
last scan, so its status word is taken 507 cycles after its ``last`` word, and
it keeps a solver busy for 499 cycles. With one solver a session must
therefore close no more often than the solver's time for the session before,
or words for closed regions wait at the port. The sustained rate therefore
follows the session length, and one word every two cycles is met only on
long sessions:

.. list-table:: Sustained fail words a kcycle, one solver, ``sol_ready`` high
   :header-rows: 1

   * - Words a session (mean)
     - about 19
     - about 40
     - about 100
     - about 250
   * - Base
     - 106.5
     - 206.5
     - 500
     - 500
   * - Revision with ECC allowance, ``CTRL.ECC`` set
     - 262.4
     - 416.0
     - 500
     - 500

These are the bench's workload runs (mixed fails over all 16 regions, the
first 16 sessions of each length left out), and the short sessions miss the
specified rate. A short session of the base keeps the solver busy for about
176 cycles, against the 38 that one word every two cycles would leave it.

The flag word of every accepted word is sampled by the receiver five cycles
after its acceptance, which meets the specified maximum of 5 cycles. The
waiting words of the revision with ECC allowance are the exception: their
flag words are sampled at the third edge after the acceptance of the next
word, so their latency follows the source's pause between partners and the
engine's own stalls, and has no bound (75 cycles in the revision's workload).
In the matching phase each solver assigns one spare a cycle while
``sol_ready`` is high.

Revision with ECC allowance
---------------------------

The revision with ECC allowance is the same design with the rules of this
section added. It keeps every port, pin, memory and entry format of the base
revision, and differs at the registers only in ``CTRL.ECC``, which it
implements, and in ``ID`` (interface document). A session whose region
latched ``CTRL.ECC`` clear behaves exactly as in the base revision.
A flat Yosys synthesis of both revisions with one script (``synth -flatten``,
macros as black boxes) gives 46,843 generic cells for the base and 47,894 for
the revision, 2.2% more, most of it the codeword compare of the 64 matcher
entries and the partner logic of the ingress. The revision therefore fits the
base's core near the base's utilization, below the 55% allowed for it.

A codeword is the 128 bits of one row of a region at column addresses
2\ *k* and 2\ *k* + 1, so it is named by the region, the row and bits 3:1 of
the column address. The device corrects one failing bit in a codeword. A fail bit
is therefore correctable when it is the only uncovered fail of its codeword
after the repairs chosen, and with ECC allowance a correctable bit takes no
spare. A region latches ``CTRL.ECC`` at its first word, as it latches its
spares, and the rules below apply to its session when the latched bit is set.

Partner words
~~~~~~~~~~~~~

The rules rest on the order that the interface document requires of the
source in both revisions (section Order of the fail stream): a session
reports each word at most once, the two words of a codeword that both hold
fails follow each other directly, even address first, and ``last`` is on the
final word reported for the region. In this section the words of the stream
are the accepted words with zero reserved bits. A word discarded for reserved
bits is skipped, as if it had not been sent.

* The partner of an odd word is the word accepted last before it, when that
  word is the even word of the same region, row and codeword and does not
  have ``last`` set.
* The partner of an even word without ``last`` is the next word accepted
  after it, when that word is the odd word of the same region, row and
  codeword. An even word with ``last`` has no partner.

Any number of cycles can pass between partners, including cycles in which
``fail_ready`` is held low (``CTRL.ENABLE`` clear, the line queue full). The
pairing depends only on the order of acceptance, never on fixed edges.

Lone bits
~~~~~~~~~

A word holds a lone bit when its mask has exactly one bit set and its partner
is missing or has a zero mask. The bit is then the only fail of its codeword,
covered or not, and is corrected at once. The word is classified as if its
mask were zero, so it changes no count, stores nothing, flags nothing and
takes no spare. Any number of lone bits fits in a region.

An even word without ``last`` whose mask has exactly one bit is a waiting
word, because its partner can only be the next word. It is classified when
the next word is accepted, after every word before it and before the next
word, with the counts and spares left that the base rules give at that point.
Its flag word is sampled by the receiver at the third edge after the edge
that accepted the next word, so it leaves two cycles ahead of the next word's
flag word. When the next word follows two cycles after the waiting word, this
is the usual fifth edge after the waiting word's own acceptance. A word
discarded for reserved bits does not end the wait, and a core reset discards
a waiting word without its flag word. An even word with ``last`` and one bit
is decided at once, since no word of its session can follow it.

Other fails
~~~~~~~~~~~

Every fail bit that is not lone is counted, flagged and stored by the base
rules (sections Counters and Lists), with one change. A fail that the base
rules make a single is stored as a cluster entry, and cause 3 is never
raised, because a single can still be correctable after the repairs (see
Solving below). The singles list stays empty.

Solving
~~~~~~~

Each matcher entry compares its codeword (row, and bits 9:7 of its
bit-column, which are the column address bits 3:1) with the other entries. A
valid entry that shares its codeword with no other valid entry is
correctable. The other fails of its codeword, if any, were covered when they
arrived, by lines that the solver assigns first, or have been covered since.
Such an entry is cleared without a spare. The solver applies this rule before
each reclassify decision, so that the counts *n* include only entries that
need a spare, and nowhere else does an entry leave the matcher without a
spare. The order of solution words and the choice of lines are otherwise
those of section Solving, with the loaded entries being cluster entries only.

When reclassify ends without cause 5, no valid entry is left. While a spare
row is left, every row holds at most one valid entry, which is then alone in
its codeword, and once no spare row is left, every valid entry's bit-column
is must-repair. An entry whose codeword partner is covered by a later
assignment is therefore cleared at the next decision, and the matching phase
of a session with ``CTRL.ECC`` set assigns nothing. The select loop stays as
in the base revision.

In the hardware, the reclassify scan compares the codeword of each entry that
it visits with all entries and clears the entry one stage later when it is
alone. A scan that cleared an entry counted it, so it runs again before its
result is used.

Limits of the allowance
~~~~~~~~~~~~~~~~~~~~~~~

* A fail that is correctable only after the repairs is still counted when it
  arrives. It can make its line must-repair and take a spare that the
  allowance would save, and a region that stores more than 64 such fails is
  unrepairable with cause 4. Neither case leaves a fail uncovered.
* A source that breaks the order of the fail stream can have two failing bits
  of one codeword each taken as a lone bit, and the session then misses a
  repair (interface document, section Order of the fail stream).

Test plan of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's testbench runs every base case that still applies with
``CTRL.ECC`` clear, and with ``CTRL.ECC`` set where the outcome is the same.
Each case below is checked against the reference model, word by word on the
flag and solution ports. ``SPARES`` is 4 and 8 unless a case says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Finding
     - Case
     - Expected
   * - DR-17
     - 29 lone bits in 29 codewords on different rows and bit-columns, 15 in
       even words and 14 in odd words, the last word with ``last``.
     - Repairable, no assignment, 0 stored, every flag word on time.
   * - DR-20
     - Rows 0 to 4 fail bits 0 and 1 at column 0. Rows 5 to 15 fail bit 0 at
       column 0 and bit 2 + *r* - 5 at column 1 (row *r*).
     - Repairable with spare columns {0,0} and {0,1} (reason 1), 19 stored.
   * - DR-20
     - The same with row 5 alone after rows 0 to 4.
     - Repairable with the same two spares, no third.
   * - DR-20
     - ``SPARES`` 1 and 8. Row 100 fails bits 0 to 2 at column 0, row 3
       fails bits 4 and 9 at column 6, and row 8 fails bit 1 at column 2 and
       bits 1 and 2 at column 3.
     - Reclassify assigns the spare row to row 100 (reason 2), then spare
       columns {6,4}, {2,1} and {3,1} (reason 1). {6,9} and {3,2} take none.
   * - DR-21
     - Sustained run of 1,000 isolated single-bit fails, even and odd column
       addresses mixed, over all 16 regions.
     - One word every two cycles, no assignment.
   * - DR-22
     - ``CTRL.ECC`` clear. Row 7, column 2, bit 3 reported five times.
     - Bit-column {2,3} is flagged must-repair at the fifth word and takes a
       spare column, as the base rules count repeats.
   * - DR-22
     - ``CTRL.ECC`` set. Bit 3 at row 7, column 2, then another word, then bit
       9 at row 7, column 3 in the same session.
     - Both taken as lone bits, repairable with no assignment (the stated
       miss of a repeated codeword).
   * - DR-23
     - A lone bit in an even word, ``CTRL.ENABLE`` cleared for 40 cycles, then
       a word of another codeword. Thirteen such codewords.
     - Repairable, no assignment. Each waiting word's flag word is sampled at
       the third edge after the next word's acceptance.
   * - DR-23
     - One bit in an even word, ``CTRL.ENABLE`` cleared for 40 cycles, then
       one bit in its odd word.
     - Both counted. Reclassify assigns a spare row to the row (reason 2).
   * - DR-23
     - The same pair split by a line-queue stall (the word before the even
       word flags 8 bit-columns).
     - Both counted, as above.
   * - DR-24
     - One bit in an even word with ``last``.
     - Lone at once, the region closes, repairable with no assignment, flag
       word at the fifth edge.
   * - DR-24
     - One bit in an even word, then one bit in its odd word with ``last``.
     - Both counted, reclassify assigns a spare row (reason 2).
   * - DR-9
     - Five lone bits in one bit-column, and ``CTRL.ECC`` written during a
       session.
     - No flag and no spare. The written value applies from the region's next
       session.
   * -
     - A word with reserved bits between an even word with one bit and its odd
       word.
     - Discarded and skipped, so the two words pair.
   * -
     - A lone bit on a must-repair row, a lone bit with ``CTRL.ECC`` clear, and
       13 lone bits with ``CTRL.ECC`` clear.
     - No change; a single; cause 3.
   * -
     - Core reset with a waiting word.
     - No flag word for it, and the region is open after the reset.

The revision's workload measures the sustained rate at four session lengths
with ``CTRL.ECC`` set, as the base's does, and gives its activity for power.
It puts pauses, ``CTRL.ENABLE`` stalls and line-queue bursts between
partners, and the flag latency figure counts every word from its own
acceptance, waiting words included. The assignment rate is measured with
``CTRL.ECC`` clear, because a session with the bit set has no matching phase.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1.176 ns). ``axi_clk`` is ``clk`` divided by two
outside the block, with rising edges aligned to every other rising edge of
``clk``, and is timed as synchronous to it, so a path between the domains has
one ``clk`` period. In scan shift both clocks run at 100 MHz with ``scan_en``
high.

Each domain has an active-low reset input, which two flip-flops synchronize
to the domain's clock, for assertion and release alike. The domain is in
reset from the second rising edge that samples the input low to the second
that samples it high. Every flip-flop resets synchronously from the
synchronized reset, because the kit has no scan flip-flop with an
asynchronous reset, and the synchronized reset also gates the domain's ready
and valid outputs after their last flip-flop. The reset status that the other
domain reads is the same synchronized reset, so no flip-flop samples a reset
input that changes near its clock edge. The effect of each reset alone is
given in the interface document.

Transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register slave and the core are the only units that exchange signals, and
every signal between them is a level. Each is the output of a flip-flop in its
source domain or a decode of such flip-flops, and no pulse, strobe or toggle
crosses. Every rising edge of ``axi_clk`` is also a rising edge of ``clk``, so
each destination flip-flop samples a settled value at every one of its own
edges, whichever ``clk`` edge ``axi_clk`` rises on. A value from ``axi_clk``
lasts at least two ``clk`` edges, so every ``clk`` flip-flop that samples it
sees each write, however closely the writes follow each other, and sees it
as one change.

.. list-table::
   :header-rows: 1
   :widths: 24 14 7 20 15 20

   * - Signal
     - Direction
     - Width
     - Kind
     - Held, source cycles
     - Used by
   * - ``cfg_enable``
     - ``axi_clk`` to ``clk``
     - 1
     - level, ``CTRL.ENABLE``
     - until the next write, at least 3
     - the ``fail_ready`` decision at every edge
   * - ``cfg_spare_rows``, ``cfg_spare_columns``
     - ``axi_clk`` to ``clk``
     - 3, 4
     - level, ``SPARES``
     - until the next write, at least 3
     - the word register at each acceptance
   * - ``core_in_reset``
     - ``clk`` to ``axi_clk``
     - 1
     - level, the core reset synchronizer's output inverted
     - the core reset, at least 2
     - the response to reads of ``STATUS`` to ``FIELD_ERRORS``
   * - ``status_init_done``
     - ``clk`` to ``axi_clk``
     - 1
     - level
     - until the next core reset
     - ``STATUS`` read data
   * - ``status_busy``
     - ``clk`` to ``axi_clk``
     - 1
     - level, decode of the region states, the solution output's close
       order queue and registers, and the valid flip-flops of the fail word
       pipeline (section Busy status)
     - at least 1
     - ``STATUS`` read data
   * - ``status_open``
     - ``clk`` to ``axi_clk``
     - 16
     - level, decode of the region states
     - at least 1
     - ``STATUS`` read data
   * - ``count_words``, ``count_field_errors``
     - ``clk`` to ``axi_clk``
     - 32 each
     - count
     - at least 2
     - ``WORDS`` and ``FIELD_ERRORS`` read data
   * - ``count_sessions``, ``count_unrepairable``
     - ``clk`` to ``axi_clk``
     - 32 each
     - count
     - at least 1
     - ``SESSIONS`` and ``UNREPAIRABLE`` read data

A write to ``CTRL`` or ``SPARES`` changes its register at the ``axi_clk`` edge
*E* that accepts it, which is the edge at which ``s_axi_bvalid`` rises. The
core's flip-flops sample the new value from ``clk`` edge *E* + 1 on. Because
``fail_ready`` is registered, a decision taken at *E* with the old
``CTRL.ENABLE`` can still accept a word at *E* + 1. The core cannot tell
which ``clk`` edges ``axi_clk`` rises on. Its phase bit starts when the core
leaves reset, and with that edge numbered 0, fail words are accepted only at
odd edges. In phase 0 ``axi_clk`` rises at edge 0, so acceptance edges fall
between ``axi_clk`` edges and the first word after a write is accepted at
*E* + 1 with the new value. In phase 1 ``axi_clk`` rises at edge 1, so
acceptance edges coincide with ``axi_clk`` edges. A word accepted at *E* then
takes the old value and one accepted at *E* + 2 the new one. After
``CTRL.ENABLE`` is cleared, the last word can be accepted at *E* + 1 in
phase 0 and at *E* in phase 1. After it is set, a word that waits for an open
region is accepted at *E* + 3 in phase 0 and at *E* + 2 in phase 1. Both
phases give the outcome that the interface document states for the edge at
which ``s_axi_bvalid`` rises. The core acts on the register value, which
holds until the next write at least three ``axi_clk`` cycles later, and not
on the write, so a write can be neither missed nor applied twice. A reset of
the ``axi_clk`` domain returns ``CTRL`` and ``SPARES`` to their reset values
at an ``axi_clk`` edge, and the core takes that change as it takes a write.

A read accepted at ``axi_clk`` edge *F* returns the core's values as ``clk``
edge *F* - 1 left them. ``WORDS`` and ``FIELD_ERRORS`` count a word at the
edge after its acceptance, so they include the words accepted up to edge
*F* - 2. ``SESSIONS`` and ``UNREPAIRABLE`` count a status word at the edge
that takes it, so they include the status words taken up to edge *F* - 1.
``STATUS.OPEN``, and the closed regions in ``STATUS.BUSY``, follow the words
accepted up to edge *F* - 2. All bits of a count come from one ``clk`` edge,
so a read never mixes two counts. An event between two reads stays in its
count until the next read, so none is lost or counted twice. A read of
``STATUS`` to ``FIELD_ERRORS`` completes with SLVERR when *F* lies after the
edge at which the core enters reset and no later than the edge at which it
leaves reset.

The transfer testbench runs the block in mid-traffic in each phase, with the
core reset released on the matching edge, and holds every acceptance, flag
word, solution word and read to the edges given here.

Busy status
~~~~~~~~~~~

``STATUS.BUSY`` is a decode, as ``clk`` edge *F* - 1 leaves them, of:

* a closed region (its session waits for a solver or is being read by one),
* a session in the solution output, which enters its close order queue at
  the edge after its solver starts and leaves the output registers when the
  receiver takes its status word, and
* a fail word in flight. A word accepted at edge *A* with zero reserved bits
  is in flight after edges *A* to *A* + 4: in the word register, at
  pipeline edges 1, 2 and 3, and in the flag word register until the
  receiver samples it at *A* + 5. A word discarded for reserved bits is in
  flight after edge *A* alone, and ``FIELD_ERRORS`` counts it at *A* + 1. It
  has no flag word.

The term is a decode of flip-flops, registered nowhere on its way, so a
read accepted at ``axi_clk`` edge *F* shows a clean word accepted at *A*
when *A* <= *F* - 1 <= *A* + 4, and a discarded word when *A* = *F* - 1. A
read at the edge that accepts a word does not show it. Acceptance edges are
odd, so each phase sees every other pipeline edge, and the two phases
together see all five:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Reads that show a clean word accepted at *A*
     - Pipeline state that each read sees
   * - 0 (``axi_clk`` at even edges)
     - *F* = *A* + 1, *A* + 3, *A* + 5
     - word register, edge 2, flag word register
   * - 1 (``axi_clk`` at odd edges)
     - *F* = *A* + 2, *A* + 4
     - edge 1, edge 3

In phase 0 a discarded word shows at *F* = *A* + 1; in phase 1 no read shows
it, and a read at *A* + 2 already finds it in ``FIELD_ERRORS``.

In the revision with ECC allowance a waiting word stays at pipeline edge 2
until the next clean word is accepted at *N* (section Partner words), and its
flag word is sampled at *N* + 3. It is in flight, and ``BUSY`` reads 1, from
its acceptance until then, however late the next word comes, and a core
reset discards it. A waiting word is always followed by its own session's
``last`` word in a stream that keeps the order of the interface document
(section Order of the fail stream), so a stream whose sessions have all ended
leaves none.

A solver starts a session while its region is still closed, and the region
reopens only after the solver has read the lists, so the second term begins
before the first ends. ``BUSY`` reads 1 from a session's ``last`` word until
its status word is taken, with no gap, in both revisions and for any value of
``SOLVERS``.

``BUSY`` = 0 in a read at *F* therefore means that every word accepted up to
*F* - 1 is in ``WORDS`` or ``FIELD_ERRORS`` as that read's edge leaves them
and has had its flag word sampled. ``BUSY`` = 0 also means that every closed
session's status word has been taken. With ``CTRL.ENABLE`` clear it stays so:
the last word is accepted at *E* + 1 at the latest after the write that clears
``ENABLE`` is accepted at *E*, and any read accepted at *F* >= *E* + 2 sees
it. A read accepted at the same edge as that write, or earlier, can still miss
it, and setting ``ENABLE`` again (by a write or by a reset of the ``axi_clk``
domain) lets words in again. One limit stays. In the revision, ``BUSY`` stays
at 1 while a word waits for its partner with the source idle or ``ENABLE``
clear (design review, DR-49).

Pipeline
--------

The classifier and the counter banks work on a fixed schedule. A phase bit,
cleared by the core reset and toggled at every edge after it, allows
acceptance only at every other edge, which is edge 0 below (an odd edge when
counted from the core reset's release, see Transfer between the clocks).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - the word is accepted into the ingress register; ``last`` closes the
       region
   * - 1
     - the row-counter and column-counter macros of the region's bank read
       the word's counter words
   * - 2
     - the read data is captured beside the macros; a one-entry forwarding
       register per macro replaces it when the word before wrote the same
       counter word at edge 4 of its own schedule (this word's edge 2)
   * - 3
     - new counts, flags, spares left and write data are registered
   * - 4
     - the counters are written back and the flag word is registered; the
       list entries enter their write registers and the line queue
   * - 5
     - the receiver samples the flag word

Reads fall on odd edges and writes on even edges, so a single-port macro never
sees both in one cycle. Bank *b* holds the counters and spares left of the
regions with ``region[1:0]`` = *b*.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 22 52

   * - Use
     - Count
     - Macro
     - Word
   * - Row counters
     - 4
     - ``fakeram_256x64``
     - bank b; address {``region[3:2]``, ``row[9:4]``}; lane ``row[3:0]``
       in bits 4 x lane + 3 to 4 x lane
   * - Column counters
     - 4
     - ``fakeram7_64x256``
     - bank b; address {``region[3:2]``, ``column``}; lane DQ in bits 4 x
       DQ + 3 to 4 x DQ
   * - Cluster lists
     - 4
     - ``fakeram7_256x32``
     - macro index[1:0]; address {``region``, index[5:2]}; entry bits 15:0
       fail bits of the group, 17:16 group, 21:18 column, 31:22 row
   * - Singles list
     - 1
     - ``fakeram7_256x32``
     - address {``region``, index[3:0]}; entry bits 5:0 DQ, 9:6 column, 19:10
       row, 20 reserved (0)
   * - Line list
     - 1
     - ``fakeram7_256x34``
     - address {``region``, index[3:0]}; entry bits 9:0 row or bit-column,
       10 direction (1 column)

After a core reset the engine writes zero to all 256 row-counter words and
all 64 column-counter words of every bank before it accepts a word. A closed
region's 64 row-counter words and 16 column-counter words are cleared in idle
slots of its bank after its last word's write-back.

Floorplan
---------

The block stands in a column between the fail-capture block to the west and
the host DMA to the east, so its outline is five times taller than wide. The
core area was sized as the scan-inserted standard-cell area divided by the
base utilization of 51%, plus the macro area of 11,164 um2. At the floorplan
of run 008 the standard cells (scan flip-flops swapped in) took 6,956 um2,
which gave a core of 70.47 by 352.08 um and a die of 74.79 by 356.40 um
(26,655 um2), with a margin of 2.16 um (a whole number of rows, sites and M4
and M5 tracks). The RTL is frozen at commit e9a09dd, which fixes this
outline, and the flow now takes the core size as given rather than from the
utilization. The revision with ECC allowance keeps it, with the same pins and
macro places. A later RTL change needs a reason from a report, a review or a
failing test.

The counter lanes that hold a line's base (section Counters) add about 3% of
standard-cell area, so in this outline the base's utilization at the
floorplan is 52.36% and the revision's 53.63%, with spare cells. The
floorplan check holds them to 52% and 54%, each within one point, and the
revision stays below the 55% allowed for it.

The 14 SRAMs stand in two columns along the west and east edges, with their
pin edges (all pins on the macro's left edge, on M4) facing a central spine of
logic. West macros are mirrored about the y axis and east macros keep the
drawn orientation. The wide column-counter macros alternate sides from bank to
bank, so that each faces a row-counter macro across the spine and the spine
stays at least 20.5 um wide. From north to south the strip holds the AXI4-Lite
slave and the reset synchronizers, banks 0 and 1, the centre section with the
six list macros above and below a window at mid-height, and banks 3 and 2. The
fail and flag pins enter the west window, the solution pins the east window,
and the AXI4-Lite, clock, reset and scan pins the north edge. The classifier
and ingress sit in the centre beside the west window and the solver beside
the east window, so no solver path reaches a far bank.

Every macro keeps a halo of 1.08 um free of rows for pin access, and a strip
beside its pins is held at half density for the hold buffers that its inputs
will need. The core reset synchronizer is fixed at the centre of the spine,
because it gates the ready and valid outputs on both long edges.

Signals route on M2 to M7 with M1 for pin access, and clocks on M4 to M7. The
power grid has M1 rails doubled on M2, M5 straps every 5.4 um, M6 straps every
5.4 um and M7 straps every 10.8 um, which are the block's supply pins. A macro
grid of M5 straps every 2.16 um over each SRAM picks up its M4 supply bars.

Spare cells
-----------

Both revisions carry groups of unused cells, so that a fix found after the
base layers are taped out can be made in metal alone. Each group holds the
cells that a late fix in this design most often needs: inverters and buffers
to restore or delay a signal, NAND2 and NOR2 for any small function, AND2 and
OR2 for enables, AO21 and the AOI22 and OAI22 pair for muxing and qualifying,
XOR2 and XNOR2 for a compare or a parity, and two scan flip-flops. The spares
serve fixes in logic that exists once, such as the control of a unit, the
register slave or a port. A change to logic that the classifier or the
matcher repeats 64 times is not a metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Cell
     - Count
     - Use
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every input of the group low
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, a constant 1
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - repeater
   * - ``HB4xp67_ASAP7_75t_R``
     - 1
     - hold delay, about 85 ps a hop at the fast corner (estimate)
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - any two-input function
   * - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
     - enables, qualifiers, a synchronous reset
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - set or clear term, load with priority
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - two-way mux with an inverter, hold and load of a register
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - compares, parity
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register in either clock domain

The logic gates are RVT, like most of the synthesized logic, and the buffers
and flip-flops LVT, the flavour that the flow gives its own buffers and
flip-flops. Their drive strengths are the ones that synthesis picks most
often. A Vt or size change is a change of the base layers, so none is
planned around. The kit's scan flip-flop has only an inverted output and no
reset, so a register with an enable and a synchronous reset takes the
flip-flop, the AOI22 with an inverter for the enable and an AND2 for the
reset.

No clock gate is included. A fix that needs an enabled register builds the
enable into the flip-flop's data input, which leaves the clock tree's
balance as it is, whereas a new gate would be an unbalanced branch.

Every input of a group, the flip-flops' clock, data, scan data and scan
enable included, is tied low by the group's own tie cell, and every output is
left open. Every output is then static, and the group draws leakage only.
The tie net carries 39 inputs and never switches. The flip-flops' clocks are
tied rather than hung on the tree, so they load no clock net and add no
clock power. A fix that uses a flip-flop connects its clock pin to the
nearest free-running register leaf of the domain it needs, or to a gated
leaf whose enable suits the fix. Leaves of ``clk`` lie within a few microns
of every group. Those of ``axi_clk`` are only in the north band, so an
``axi_clk`` register is taken from the groups of the north band and the two
below it. The flip-flop then joins the chain of its domain that passes
nearest, by its scan data and scan enable pins, which keeps the chains within
one flip-flop of each other, and the scan shift run covers the new chain.

The groups are placed at the floorplan, before global placement, by a query
of the floorplan's rows. A group fills two rows, about 4.9 um wide, with a
free site after each cell for pin access when a fix connects it. Its
footprint must lie in rows (so clear of the macros and their halos) and clear
of the half-density strips beside the macro pins, a channel 5 um each side of
the spine's centre line, which the trunk and tap drivers of the clock take,
and every cell already placed (taps and the reset synchronizers). Among all
such footprints, groups are chosen greedily until every row site lies within
29 um (Manhattan) of a group's centre, a group that the others make
redundant is dropped, and two groups that one footprint can replace are
merged. That leaves 1 um for a cell's extent, so every placed standard cell
is within 30 um of a complete group's centre. A gate of the group lies up to
2.5 um further, so a fix at the farthest cell routes about 33 um each way,
which by an estimate from the kit's tables and the platform's wire values
costs a few picoseconds of wire and about 115 ps for one gate of the group at
the slow corner, and so suits paths with that much slack or a hold fix. The floorplan of both revisions gives 21 groups and 378 cells of 49.0 um2,
which adds 0.36 points to the utilization at the floorplan of each
revision. The places
are listed in the flow's spare cell plan, which the floorplan check compares
on the placed and the final database, and they are the same in both
revisions. Each group's lower left corner is given below, from north to
south.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Lower left (um)
   * - ``spare_g00``
     - 3.240, 353.160
   * - ``spare_g01``
     - 43.200, 353.160
   * - ``spare_g02``
     - 43.200, 329.400
   * - ``spare_g03``
     - 48.600, 305.640
   * - ``spare_g04``
     - 21.600, 278.640
   * - ``spare_g05``
     - 23.760, 247.320
   * - ``spare_g06``
     - 52.920, 235.440
   * - ``spare_g07``
     - 18.360, 212.760
   * - ``spare_g08``
     - 43.200, 190.620
   * - ``spare_g09``
     - 12.960, 189.000
   * - ``spare_g10``
     - 64.800, 189.000
   * - ``spare_g11``
     - 21.600, 154.440
   * - ``spare_g12``
     - 3.240, 147.420
   * - ``spare_g13``
     - 52.920, 142.560
   * - ``spare_g14``
     - 45.360, 119.880
   * - ``spare_g15``
     - 43.200, 117.180
   * - ``spare_g16``
     - 12.960, 109.080
   * - ``spare_g17``
     - 47.520, 87.480
   * - ``spare_g18``
     - 43.200, 51.300
   * - ``spare_g19``
     - 21.600, 41.580
   * - ``spare_g20``
     - 27.000, 5.940

The cells are fixed and ``dont_touch``, so that no later step moves, resizes,
removes or buffers them or their tie nets. A metal-only fix clears
``dont_touch`` on the cells that it uses, runs no placement or repair step,
and is checked with the metal-only change check (integration notes, section
Metal-only changes). The flow's constraint check passes over the spare
flip-flops' tied clock pins, and over nothing else.

Metal revision 1
----------------

A fix found after the base layers are taped out is made in metal alone, on
the spare cells, by the metal stage of the flow (``make metal``), and judged
by the metal-only change check (integration notes, section Metal-only
changes). The stage builds only at commit b4a7511, where it makes metal
revision 1 of release 1.2's final layouts (``make metal REVISION=metal1`` or
``ecc_metal1``), and neither ``make test`` nor ``make signoff`` runs it. Its
change lists (``eco/metal1/base.eco`` and ``ecc.eco``) give it gate by gate,
and the record of run 021 its sign-off. The rules below are the rules of
every metal-only change.

The RTL of a change is a patch set of its own, applied to copies of each
revision's sources, and on the layout a list of gates and rewires written
against the released final netlist of that revision and proved by sign-off's
equivalence check against the synthesized patched RTL. Each gate goes on the
nearest free spare cell of its kind (``flow/scripts/metal_edit.tcl``),
recorded in the views' spare cell listing. Cells whose output the change
takes away stay in place without a load, since a metal-only change removes
no cell.

Routing of a metal-only change. Only the changed nets are routed again: the
nets that the change made, the tie nets of the groups whose cells it used,
and every net that gained or lost a pin. Every other wire, via and patch of
the layout is held exactly: a scratch session takes them as fixed special
wiring, routes the changed nets around them, and their wires are written
back into the database, which is then compared, net by net, with the one it
started from. The router keeps the spacing of its own wires to special
wiring but not every rule (the corner spacing of M2 to M4 among them), so
the router's rule check of the whole final layout is compared with that of
the start layout, and each new fault of a changed net becomes a routing
blockage for a next pass, up to four passes. The changed nets may use M2 to
M5 and V1 to V4, so M6, M7, V5 and V6 stay as the start layout has them. A
changed net that had wiring on M6 or M7 is not used: the change takes a
buffered copy of its signal instead. Where an added pin slowed a path of the
start layout, the gate sits by a chosen cell (``near=`` in the change list)
or takes its input after a buffer; each such choice is given in the list
with the mapping that it mended.

M1 is a base layer, drawn by the cells (their wiring and pins) and by the
power grid's rails, but a V1 via also draws an M1 pad of 18 by 22 nm around
its 18 by 18 nm cut, and where a pin ends within 11 nm of the via's centre
the pad shows beyond it. A route that lands on a pin, or leaves it, therefore
changes M1 by those pads, and no route can reach an M1 pin otherwise. A
metal-only change may change M1 inside the M1 pads of the V1 cuts of either
layout and nowhere else; every layer below M1 must stay identical. The
metal-only change check holds both (integration notes, section Metal-only
changes).

Clocking
--------

The clock distribution follows the floorplan's three sections: the north
section (banks 0 and 1, the AXI4-Lite slave and the ``axi_clk`` reset
synchronizer, above the bottom edge of the bank 1 macros), the centre section (the list
macros, the classifier, ingress, solver and solution output) and the south
section (banks 2 and 3, below the top edge of the bank 2 macros). Each
section has a tap on the spine at its middle height, at 305.8 um, 177.6 um
and 49.5 um above the core's bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Structure
   * - Trunk
     - ``clk`` enters at the north pin. Its first BUFx16f stage stands at the
       pin, just inside the core, so that the port drives a few microns of
       wire; three more BUFx16f stages of 58.2 um run down the spine to the
       height of the centre tap, where the trunk splits into three branches.
       The north and south branches are two BUFx16f stages of 64.1 um each,
       so their taps see equal wire and cells and arrive together at every
       corner. The centre branch is two stages at the split. ``axi_clk``
       runs beside ``clk`` down to the split and back up beside the north
       branch, because all its registers are in the north section, so it
       reaches the north tap through the same cells and lengths as ``clk``.
   * - Tap drivers
     - The last stage of each branch is repeated at its tap, each copy fed
       by the stage before and driving up to eight of the tap's loads in
       order of height, so that no tap net carries more than eight pins.
   * - Tap loads
     - A branch of more than 128 registers hangs on its tap directly, since
       its own tree is a level deeper than a small branch's. The other
       branch roots reach the tap through BUFx12 tap buffers, each serving up
       to eight roots that lie next to each other in height.
   * - Branch roots
     - Every clock gate is placed at the centre of its registers and is the
       root of its branch. The free-running registers of each unit in a
       section hang on a BUFx12 root buffer at their centre. Gates with more
       than 16 registers are the x4 size.
   * - Branch trees
     - The tree builder gives each root a tree of BUFx12 buffers to its
       registers. It does not touch the trunk, the taps or the tap buffers.
       Its drivers are then sized until every clock pin is within 45 ps at
       the slow corner on placement estimates, and a leaf still over that at
       its largest size is repeated: each copy hangs on the leaf's input and
       drives the pins of one stretch of about 30 um. A tap driver that is
       repeated keeps its copies beside it at the tap, so that every tap
       load still sees the same two stages. The tree's buffers
       below the root then move to the centre of their loads, from the
       leaves up, unless that centre lies on a macro.
   * - Balance
     - Where the latest branch on a tap buffer arrives more than 40 ps ahead
       of the latest branch of the clock at the slow corner, BUFx4 cells go
       in front of that tap buffer and its roots share them. Each branch
       whose registers still arrive more than 12 ps ahead then gets BUFx4 or
       BUFx2 cells at its root's input until it is within 12 ps, in one
       pass, except where a cell would put one of its registers more than
       25 ps after the latest branch mean. Buffers rather than the kit's
       delay cells are used, because their delay scales between corners as
       the rest of the tree does.
   * - SRAMs
     - Each SRAM has a BUFx6f driver beside its clock pin, driven from the
       least loaded of the tap drivers that stand at its section's tap
       (within 5 um of the nearest) through BUFx4 or BUFx2 cells
       that set its arrival about 50 ps ahead of the mean arrival at the
       registers that drive its inputs (DR-11), so that its input hold is
       met by skew rather than buffers.

The insertion delay follows from the distance to the far sections. The north
and south taps are 303 um of wire from the clock pin. At the slow corner on
placement estimates the pin and the first trunk stage take about 39 ps, each
further trunk stage about 39 ps and each branch stage about 40 ps, so the
far taps arrive at about 237 ps and the centre tap, two short stages after
the split, at about 217 ps. A tap buffer adds about 40 ps, a gate or root
buffer 30 to 35 ps, and the branch tree one to three levels of 30 to 45 ps.
The branches of more than 128 registers skip the tap buffer for their third
level, so the latest branch mean, which every other branch is balanced to,
is about 430 ps, and the mean insertion about the same. Routing made run
016's revision 10% slower than its tree stage (499 to 550 ps), about two
points of it from a tail of registers that its ECO rounds put behind added
clock buffers; the routed figure is held to 475 ps, 8% over 440 ps. An
insertion of 400 ps would need the far branches to start at the tap with a
single level below their gates: the trunk and branches take 237 ps, which
leaves 163 ps for a tap buffer, a gate and a tree of two or three levels.
The register spread is set by the balancing step and the local skew of the
branch trees, and is held to 60 ps at the slow corner. Release 1.1 met the
derived insertion (427.8 and 448.9 ps on the final layouts) but not the
spread (84.1 and 138.1 ps): the balancing acts on placement estimates, and
a wide branch whose routed wires are slower than estimated, bank 0's column
write branch, ends up to 100 ps after the body of the registers.

Port budgets are taken from the mean clock arrival at the port registers,
and every stage reads the constraints again once its parasitics are in, so
that the reference register is the one that sign-off picks. Scan chains are
stitched branch by branch (see below), because a scan link between two
branches is held to hold under the derate of their separate clock paths.
Clock pin slew is held to 45 ps at the slow corner on placement estimates
at the tree stage and to 50 ps once routed, against the limit of 60 ps at
the typical corner, on register, clock gate and SRAM clock pins alike.

``scan_en`` changes only while both clocks are stopped, at least two ``clk``
periods from any rising edge. The flow therefore times it at the functional
clock with a two-period multicycle path, and the scan shift run checks that
protocol on its own stimulus. The shift mode times it as an input with the
shift budget. Full scan uses 8 chains of 1,118 or 1,119 flip-flops, stitched
after global placement. Each chain takes one band of the strip, north to
south. Within a band the flip-flops of one clock branch (one clock gate, or
the free-running flip-flops of one unit) follow each other, walked in rows of
alternating direction, and the branches follow each other from north to
south. Each chain takes its ``clk`` flip-flops first and its ``axi_clk``
flip-flops last, with a lockup latch between them, so it changes clock once
at most and only from ``clk`` to ``axi_clk``. The four reset synchronizer flip-flops
are the only ones left out of the chains.
