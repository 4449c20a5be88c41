Derbylite-RA interface
======================

Derbylite-RA has four ports: the fail stream from the fail-capture block, the
must-repair flags back to it, the solution stream to the host DMA, and an
AXI4-Lite slave for configuration and status. Every output is driven from a
flip-flop. The repair rules that decide the flag and solution contents are in
the Derbylite-RA specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``fail_valid``
     - in
     - 1
     - ``clk``
     - fail word valid
   * - ``fail_ready``
     - out
     - 1
     - ``clk``
     - fail word ready
   * - ``fail_data``
     - in
     - 96
     - ``clk``
     - fail word
   * - ``mrf_valid``
     - out
     - 1
     - ``clk``
     - flag word valid, no ready
   * - ``mrf_data``
     - out
     - 83
     - ``clk``
     - flag word
   * - ``sol_valid``
     - out
     - 1
     - ``clk``
     - solution word valid
   * - ``sol_ready``
     - in
     - 1
     - ``clk``
     - solution word ready
   * - ``sol_data``
     - out
     - 64
     - ``clk``
     - solution word
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``awprot`` and
       ``arprot`` ignored
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Cycles below are ``clk`` cycles, and edge *t* is the rising edge of ``clk``
numbered from any reference. A transfer on a valid/ready port happens at an
edge where both are high.

Fail stream
-----------

The source follows the usual valid/ready rule: once ``fail_valid`` is high, it
stays high and ``fail_data`` stays unchanged until the word is accepted.

.. list-table:: Fail word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``mask``
     - one bit for each DQ that failed
   * - 67:64
     - ``column``
     - column address, 0 to 15
   * - 77:68
     - ``row``
     - row, 0 to 1023
   * - 81:78
     - ``region``
     - repair region, 0 to 15
   * - 82
     - ``last``
     - closes the region after this word
   * - 95:83
     - reserved
     - must be zero

A bit-column is the pair {``column``, DQ}, a 10-bit number with the column
address in its upper four bits. A word with a zero mask carries no fail, and is
used to close a region with ``last``.

``fail_ready`` is registered. It is high for one cycle at a time, at most every
other cycle, and only in a cycle that follows a cycle in which ``fail_valid``
was already high. A word is therefore accepted at most every two cycles. The
engine raises ``fail_ready`` for a presented word only when all of these hold:

* the core is out of reset and the counter initialization after reset is done
  (``STATUS.INIT_DONE``),
* ``CTRL.ENABLE`` is set,
* the word's region is not closed (see regions and sessions in the
  specification),
* the line-list write queue has room for three words' worst case.

The acceptance rule is the same for every word, including a word with reserved
bits set. Such a word is accepted and discarded: it changes no counter or
region, produces no flag word, and increments ``FIELD_ERRORS``.

Order of the fail stream
~~~~~~~~~~~~~~~~~~~~~~~~

The source must keep to the following order in both revisions. Here a
session's words are the words accepted for one region from its first word to
its ``last`` word, and a word discarded for reserved bits does not count.

* A session reports each word, named by its region, row and column address,
  at most once, with every failing DQ of that word in its mask.
* When both words of a 128-bit codeword (one row, column addresses 2\ *k* and
  2\ *k* + 1) hold fails, they are accepted one directly after the other, the
  even address first. Any number of cycles may pass between them, and no word
  of any region may be accepted in between.
* ``last`` is set on the final word reported for the region. That word has a
  zero mask when no fail is left to report.

No padding words are needed. A codeword with a fail in one word only is
reported as that one word.

The base revision ignores the order of words. A repeated word is counted
again, which can flag a line that one report would leave unflagged and so
spend a spare, but never leaves a fail uncovered. The revision with ECC
allowance, while the session's ``CTRL.ECC`` is set, relies on the order. A
repeated codeword, or two words of one codeword with another word between
them, can make two failing bits of one codeword each look like the only fail
of the codeword, and the session can then miss a repair. The rules that use
the order are in the specification, section Revision with ECC allowance.

Must-repair flags
-----------------

For every accepted word with zero reserved bits, ``mrf_valid`` is high for
exactly one cycle, and the receiver samples it at the fifth edge after the
edge that accepted the word. In the revision with ECC allowance, a waiting
word (an even word with exactly one mask bit and without ``last``, in a
session with ``CTRL.ECC`` set) is the exception. Its flag word is sampled at
the third edge after the edge that accepted the next word with zero reserved
bits, however late that word comes, and a core reset before then drops it.
Flag words leave in the order of their fail words. ``mrf_data`` is zero
while ``mrf_valid`` is low. The port has no ready and the receiver must take
every word.

.. list-table:: Flag word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``column_flags``
     - bit *d* set when bit-column {``column``, *d*} became must-repair with
       this word
   * - 67:64
     - ``column``
     - the fail word's column address
   * - 77:68
     - ``row``
     - the fail word's row
   * - 81:78
     - ``region``
     - the fail word's region
   * - 82
     - ``row_flag``
     - the row became must-repair with this word

Solutions
---------

Solution words leave on ``sol_*`` with the usual valid/ready rule:
``sol_valid`` stays high and ``sol_data`` unchanged until the word is taken.
``sol_data`` is zero while ``sol_valid`` is low. All words of one repair
session (one region from its first word to its ``last`` word) leave together,
and sessions leave in the order in which their ``last`` words were accepted.

.. list-table:: Solution word, both kinds
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``region``
     - the session's region
   * - 11:4
     - ``sequence``
     - the session's close number, counted from 0 after a core reset and
       wrapping at 256
   * - 12
     - ``kind``
     - 0 assignment, 1 status

.. list-table:: Assignment word, ``kind`` = 0
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 13
     - ``direction``
     - 0 spare row, 1 spare column
   * - 23:14
     - ``line``
     - the row, or the bit-column, that the spare replaces
   * - 26:24
     - ``spare``
     - spare index, 0 to 3 for rows and 0 to 7 for columns
   * - 28:27
     - ``reason``
     - 1 must-repair, 2 most fails, 3 single
   * - 63:29
     - 
     - zero

.. list-table:: Status word, ``kind`` = 1, the last word of every session
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 13
     - ``repairable``
     - 1 when ``cause`` is 0: the assignments cover every fail, except,
       with ``CTRL.ECC`` set, fails that are each the only uncovered fail of
       their codeword
   * - 16:14
     - ``cause``
     - 0 repairable, 1 must-repair rows exceed the spare rows, 3 singles
       exceed the spares, 4 more than 64 stored fails, 5 spares exhausted
       while solving; 2 is not raised (specification, section Counters)
   * - 19:17
     - ``rows_used``
     - spare rows assigned in the session's assignment words
   * - 23:20
     - ``columns_used``
     - spare columns assigned in the session's assignment words
   * - 30:24
     - ``stored``
     - fails stored in the session's lists, 0 to 64
   * - 63:31
     - 
     - zero

AXI4-Lite registers
-------------------

The slave follows AXI4-Lite. It accepts a write when both its address and its
data are present, and answers each write with one response and each read with
one read data beat. Byte strobes apply to the writable registers. Reads and
writes proceed independently, one outstanding transaction each. A read and a
write accepted at the same edge to the same register return the value from
before the write. Unused bits read as zero. Addresses are byte addresses, and
bits 1:0 of the address are ignored. The register window is the whole 12-bit
address space, 0x000 to 0xFFC, and the slave decodes every one of bits 11:2,
so no register has an alias.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - AXI
     - bit 0 ``ENABLE`` (reset 1): accept fail words. Bit 1 ``ECC`` (reset
       0): on-die ECC allowance, latched by a region at its first word. In
       the base revision ``ECC`` reads 0 and ignores writes.
   * - 0x004
     - ``SPARES``
     - RW
     - AXI
     - bits 2:0 ``ROWS`` (reset 4), bits 11:8 ``COLUMNS`` (reset 8). A
       larger value written is stored as 4 and 8.
   * - 0x008
     - ``ID``
     - RO
     - AXI
     - bits 31:16 0x4452, bits 15:8 the metal revision (1, and 0 on the
       layouts of releases 1.0 to 1.2), bits 7:0 the revision (1 base, 2
       with ECC allowance): 0x4452_0101 and 0x4452_0102
   * - 0x010
     - ``STATUS``
     - RO
     - core
     - bit 0 ``INIT_DONE``, bit 1 ``BUSY`` (a fail word is in flight from
       its acceptance until it is counted and its flag word sampled, or a
       session is closed and its status word not yet taken), bits 19:4
       ``OPEN`` (bit 4 + *g* set while region *g* is open, that is, has no
       session; an active region reads 0)
   * - 0x014
     - ``WORDS``
     - RO
     - core
     - fail words accepted with zero reserved bits, wrapping
   * - 0x018
     - ``SESSIONS``
     - RO
     - core
     - status words sent, wrapping
   * - 0x01C
     - ``UNREPAIRABLE``
     - RO
     - core
     - status words sent with ``repairable`` = 0, wrapping
   * - 0x020
     - ``FIELD_ERRORS``
     - RO
     - core
     - fail words discarded for reserved bits, wrapping

Responses:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Offset
     - Access
     - Core
     - Response
   * - ``CTRL``, ``SPARES``
     - read, write
     - in reset or not
     - OKAY
   * - ``ID``
     - read
     - in reset or not
     - OKAY
   * - ``STATUS`` to ``FIELD_ERRORS``
     - read
     - not in reset
     - OKAY
   * - ``STATUS`` to ``FIELD_ERRORS``
     - read
     - in reset
     - SLVERR, data zero
   * - ``ID``, ``STATUS`` to ``FIELD_ERRORS``
     - write
     - in reset or not
     - SLVERR, nothing changes
   * - any other offset of 0x000 to 0xFFC
     - read
     - in reset or not
     - OKAY, data zero
   * - any other offset of 0x000 to 0xFFC
     - write
     - in reset or not
     - SLVERR, nothing changes

``STATUS.BUSY``. A read accepted at an ``axi_clk`` edge shows the core as
the ``clk`` edge before it left it (specification, section Busy status,
gives the edges in each phase). ``BUSY`` = 0 means that every fail word
accepted before that edge is counted in ``WORDS`` or ``FIELD_ERRORS`` and
has its flag word sampled. ``BUSY`` = 0 also means that every closed
session's status word has been taken. A session keeps ``BUSY`` at 1 from its
``last`` word until its status word is taken, with no gap, including the
time in which a solver works on it after its region has reopened. For final
counts, clear ``CTRL.ENABLE``, wait for the write response, and read
``STATUS`` until ``BUSY`` = 0. The counts then hold until ``ENABLE`` is set
again, by a write or by a reset of the ``axi_clk`` domain. One limit stays.
In the revision with ECC allowance a waiting word keeps ``BUSY`` at 1 until
the next word of the stream, so a stream stopped within a session, with
``ENABLE`` clear or an idle source, can hold ``BUSY`` at 1. A stream whose
sessions have ended with their ``last`` words leaves no waiting word.

A read with SLVERR always returns zero. The core being in reset is
the ``clk`` domain's reset as the section Resets gives it; a reset of the
``axi_clk`` domain drops the transaction in progress.

A region latches ``SPARES``, and ``CTRL.ECC`` in the revision with ECC
allowance, when its first word is accepted. For ``CTRL.ECC`` the edges are
those given here for ``SPARES``. A region whose
first word is accepted at a later ``clk`` edge than the one at which
``s_axi_bvalid`` rises for a write to ``SPARES`` uses the new value; one
accepted at that edge or earlier uses the old value. ``CTRL.ENABLE`` takes
effect the same way for the ``fail_ready`` decision: a decision edge later
than the one at which ``s_axi_bvalid`` rises uses the new value.

Resets
------

Each reset input is synchronized by two flip-flops in its own domain, for
assertion and release alike. A domain is in reset from the second rising edge
of its clock that samples its reset input low to the second that samples it
high, so the input must stay low for at least two cycles of a running clock. A
transfer at the first or second of those edges is accepted as usual and then
lost to the reset. While a domain is in reset, its ready and valid outputs are
low, so no port accepts or offers a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - every region, counter, list, solver, waiting word and solution word
       in flight; the last accepted word, so a word accepted after the reset
       has no partner before it; ``STATUS``, ``WORDS``, ``SESSIONS``,
       ``UNREPAIRABLE``, ``FIELD_ERRORS``; the session sequence number
     - ``CTRL`` and ``SPARES``
   * - ``axi_rst_n`` alone
     - ``CTRL`` and ``SPARES`` return to their reset values; an AXI
       transaction in progress is dropped without a response
     - every region, including the spares and ``CTRL.ECC`` that active
       regions latched, and every core-domain register

After ``rst_n`` is released, the engine writes zero to every counter word,
which takes 256 cycles, and sets ``INIT_DONE``. ``fail_ready`` stays low until
then. Take *X* as the edge at which the core leaves reset. ``INIT_DONE`` is
set at edge *X* + 257 (a read accepted at *F* shows it when
*F* - 1 >= *X* + 257), and a word offered from then on is accepted at
*X* + 259 at the earliest. After the ``axi_clk`` domain leaves reset, an
access offered in the first ``axi_clk`` cycle is accepted at the second
rising edge of ``axi_clk``, because the ready outputs are registered. A region latches the ``SPARES`` value held at
its first word's acceptance, so a region that opens while the ``axi_clk``
domain enters reset latches the programmed value or the reset value.

While the core alone is in reset, an AXI access to a core-domain register
(``STATUS`` to ``FIELD_ERRORS``) completes with SLVERR, returns zero and
changes nothing, so a long core reset cannot stall the host's bus. Accesses to
``CTRL``, ``SPARES`` and ``ID`` proceed as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two words on one counter word (same region, same 16-row group or same
       column address), accepted two cycles apart
     - The second word sees every count that the first one wrote, exactly as
       if they were far apart.
   * - Two words of one region, accepted two cycles apart
     - The second word compares against the spares left after the first one.
   * - A word for a region whose ``last`` word was accepted earlier
     - Not accepted until the region reopens. It then starts a new session.
   * - The same region closed twice before the first session's words have
       left
     - The two sessions leave in close order and never interleave.
   * - Classifier list writes and solver list reads on one list macro
     - Writes win; the solver waits. No entry is lost or reordered.
   * - AXI read and write to one register at the same edge
     - The read returns the value from before the write.
   * - AXI access to a core-domain register during a core reset alone
     - SLVERR, read data zero, nothing changes.
   * - AXI read of an offset that maps no register during a core reset
     - OKAY, read data zero.
   * - ``STATUS`` read while a solver works on a session whose region has
       reopened
     - ``BUSY`` reads 1 until the session's status word is taken.
   * - AXI read and write to one unmapped offset at the same edge
     - The read completes with OKAY and zero, the write with SLVERR.
   * - ``SPARES`` written while regions are active
     - Each active region keeps the value that it latched at its first word.
   * - ``CTRL.ECC`` written while regions are active
     - Each active region keeps the value that it latched at its first word.
   * - The same word reported twice in a session
     - Base revision: counted twice. Revision with ECC allowance: see Order of
       the fail stream.
   * - A waiting word and a stall of ``fail_ready`` before the next word
       (revision with ECC allowance)
     - The waiting word is decided against the next accepted word, whenever
       it comes. Words discarded for reserved bits in between are skipped.
