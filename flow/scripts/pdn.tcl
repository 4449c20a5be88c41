set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_256x34}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# M1 rails, doubled on M2 for the via stack to the M5 straps. The M7 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts from the default via array stand 34 nm apart; the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# sram grid
# The macros' supply pins are M4 bars across their full width, and their
# obstructions stop at M4. Denser M5 straps over each macro pick the bars up
# and meet the core's M6 straps, which run on across the macro to the M7 pins.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies -floorplanning
