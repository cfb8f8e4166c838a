# ============================================================================
# scan_netlist.tcl
# Netlist of a stitched database for the scan test
# ============================================================================

# Tap cells carry no logic and have no simulation model
read_db $::env(INPUT_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUTPUT_NETLIST)
