Run 006: scan shift through every chain
=======================================

``make scan-shift`` on the placed netlist of commit ed3ac73
(``build/flow/3_place.odb``, written without its tap cells). Cell models are
made from the kit's Liberty by Yosys at run time, the clock gate has the
project's own model (``tb/models``), and the SRAMs their simulation models.
Both clocks run at 100 MHz with ``scan_en`` high. Each chain gets 4,000 bits
of its own pseudo-random stream, and the bench looks for the one delay and
polarity at which ``scan_out`` repeats ``scan_in`` over the last 2,000 bits::

  chain 0: scan_out repeats scan_in inverted after 1399 shifts
  chain 1: scan_out repeats scan_in after 1400 shifts
  ...
  chain 7: scan_out repeats scan_in after 1400 shifts
  scan shift: 8 passed, 0 failed

The chain lengths agree with the floorplan check (1,399 and seven of 1,400).
The scan flip-flops have an inverting output only, so a chain's polarity
follows the parity of its length. The same run with ``scan_en`` held low
(``make scan-shift-bad``) reads ``scan shift: 0 passed, 8 failed``, as it
must. The Verilator build of the 58,680-cell netlist takes about 100 s on 8
threads and the run under 2 s.

The routed netlist has not been shifted yet, because the flow ends at
detailed placement.
