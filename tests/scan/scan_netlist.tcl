# ============================================================================
# scan_netlist.tcl
# Netlist of a stitched database for the scan test
# ============================================================================

# Tap, filler and decap cells carry no logic and have no simulation model
read_db $::env(INPUT_DB)

set empty_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $::env(OUTPUT_NETLIST)
