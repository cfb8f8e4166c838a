# ============================================================================
# write_netlist.tcl
# Netlist of one layout checkpoint
# ============================================================================

source $::env(SETTINGS)

read_db $::env(INPUT_DB)

# Taps and fillers hold no logic and would only stand as empty instances
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)
