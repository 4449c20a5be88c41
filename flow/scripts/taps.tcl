# taps
# The kit wants every cell within 30 um of a tap along both wells. Taps stand
# 25 um apart in alternate rows, and each row segment, however short, ends in
# a tap cell on both sides of every macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
