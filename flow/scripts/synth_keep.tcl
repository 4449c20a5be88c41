# Sourced by synthesis after the design is read (SYNTH_CANONICALIZE_TCL).
#
# Each counter bank's pipeline valids (read_valid, compute_valid and
# write_valid) hold the same values as the classifier's bank selects, and
# synthesis merged them into the classifier's registers. In run 009 the bank
# select of the classifier so drove the write data gating of the column RAM
# in the far bank, 256 bits across the strip, and missed setup by 5.8 ps.
# Each bank keeps its own copy, placed with the bank.
yosys select -set bank_valids {ra_counter_bank*/w:read_valid} {ra_counter_bank*/w:compute_valid} \
  {ra_counter_bank*/w:write_valid} %ci1 {ra_counter_bank*/t:$*dff*} %i
yosys select -assert-count 12 @bank_valids
yosys setattr -set keep 1 @bank_valids
