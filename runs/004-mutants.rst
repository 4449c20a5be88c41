Run 004: mutants and coverage
=============================

The first ``signoff run --only mutants`` stopped before drawing any mutant,
because the RTL as Yosys reads it failed 7 of the 11 bench runs with no mutant
on::

  error run: with no mutant on, run test=workload of derbylite_ra_tb does not
  pass on the RTL as Yosys reads it: BENCH FAIL (20 errors), after: ERROR
  cycle 401: flag word region 0 row 550 column 11 row_flag 1 ...

The counter bank's unit bench, run on the Yosys view of ``ra_counter_bank``
alone, showed the row-counter write data frozen. The row lane update
``row_word_next[4 * held_row[3:0] +: 4] = row_lane_next`` becomes a shift
whose written form indexes a 4-bit wire with a negative offset, which
Verilator reads as zero, so no row count was ever written back. The update is
now a multiplexer for each of the 16 lanes (commit 74c1d95), which both
readings agree on. The RTL bench had passed before and after.

.. list-table:: Default draw
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Commit
   * - first passing bench
     - 26 of 30
     - 19 of 20
     - 74c1d95
   * - with the cases for survivors
     - 28 of 30
     - 20 of 20
     - bfa5b27

The cases added for survivors are the count-tree edges of every bank
(``review_flags``), the columns flagged by one word in every 16-DQ group, one-bit
words on bit-columns that already hold a fail, and line entries written behind
another session's (``review_lists``). Two survivors remain, and no input can
show either:

* ``rtl/ra_counter_bank.sv:41``, an AND in the reaching-count tree of bank 3
  that only sets the node's "at least 9" bit. The count is used only while
  the row stays unflagged, where no node holds 9 flagged columns.
* ``rtl/ra_counter_bank.sv:232``, the clear request stuck at 0 in the logic
  of ``initializing``. A clear request needs a closed region, and no word is
  accepted before every bank's initialization has ended.

Coverage (``make coverage``, commit bfa5b27) is 99.2% of lines (936 of 944)
and 98.3% of branches (353 of 359). The lines and branches not reached are
cause 2 in the classifier and the banks, the second solver's arm of the
output merge with one solver, a line list longer than the spares, and two
case defaults.
