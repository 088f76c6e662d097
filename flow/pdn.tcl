# ============================================================
# pdn.tcl  Power grid, rails to M9 supply pins
# ============================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_3_pins.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 straps are the block's supply pins, which the exerciser top
# joins. They carry no signals, so they stand at the M7 pitch. M7 to M9 at
# 5.4 um, 1.62 um in from the core edge, put a strap of each net over both
# register file columns, 1.35 um either side of the west column's middle.
# At 10.8 um the VSS stack stood 2 um beside that column, and the column's
# ground current crossed 5 um of M6 to reach it.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 2.70
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.40  -offset 2.70
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.40  -offset 1.62
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 5.40  -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 5.40  -offset 1.62

# Via cut pitches
# Default arrays put V6 cuts 34 nm apart where the deck asks 45, so V6 gets
# a 78 nm pitch for its 32 nm cuts. V8 arrays on the wide straps get 114 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# M5 straps every 0.54 um cross every M4 supply strip of each macro and join
# the core M6. Twice that pitch left the register files in the left arm
# with 1.7 times the drop. No halo above and below, so that stacked macros
# keep straps to their ends.
define_pdn_grid -name rams -macro -cells {fakeram.*} \
    -orient {R0 R180 MX MY} -halo {0.5 0.0 0.5 0.0} -voltage_domains CORE
add_pdn_stripe -grid rams -layer M5 -width 0.120 -pitch 1.08 -offset 0.27
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# Register files draw 7 mW each on a 6 um width. M6 straps every 1.35 um,
# in place of the core M6, carry that current to the M7 straps above them
# and halve the drop of the register files.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_.*} \
    -orient {R0 R180 MX MY} -halo {0.5 0.0 0.5 0.0} -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -pitch 1.08 -offset 0.27
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -pitch 2.70 -offset 0.675
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(RESULTS_DIR)/2_4_pdn.odb
write_def $::env(RESULTS_DIR)/2_4_pdn.def
