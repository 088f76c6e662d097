# ============================================================
# netlist.tcl  Layout database written out as a netlist
# ============================================================

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL_WITH_FILLER_ASAP7_75t_R} $::env(NETLIST_V)
