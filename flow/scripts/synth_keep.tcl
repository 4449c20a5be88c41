# Sourced by synthesis after the design is read (SYNTH_CANONICALIZE_TCL).
#
# Each counter bank's pipeline valids (read_valid, compute_valid and
# write_valid) hold the same values as the classifier's bank selects, and
# synthesis merged them into one register each. In run 009 the merged bank
# select so drove the write data gating of the column RAM in the far bank,
# 256 bits across the strip, and missed setup by 5.8 ps. Both copies are
# kept, so each bank's own copy is placed with the bank. A merge keeps a
# register with the keep attribute and drops its twin, so both need it.
yosys select -set pipeline_valids {ra_counter_bank*/c:$driver$read_valid} {ra_counter_bank*/c:$driver$compute_valid} \
  {ra_counter_bank*/c:$driver$write_valid} {ra_classifier*/c:$driver$bank_select1} \
  {ra_classifier*/c:$driver$bank_select2} {ra_classifier*/c:$driver$bank_select3}
yosys select -assert-count 15 @pipeline_valids
yosys setattr -set keep 1 @pipeline_valids
