# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

source $::env(SETTINGS)

set design     $::env(DESIGN_NAME)
set out_dir    $::env(BUILD_DIR)
set report_dir $out_dir/reports

file mkdir $report_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units, so the cell libraries (ps, fF) come ahead of
# the macros (ns, pF)
read_liberty {*}$::env(SYNTH_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
if {[llength $::env(SYNTH_BLACKBOX_LIB_FILES)]} {
  read_liberty {*}$::env(SYNTH_BLACKBOX_LIB_FILES)
}
set_dont_use $::env(DONT_USE_CELLS)

# The clock-gate wrapper instantiates this one, which the barred ICG* covers
unset_dont_use ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options {}
foreach define $::env(VERILOG_DEFINES) {
  lappend rtl_options -define $define
}
foreach folder $::env(VERILOG_INCLUDE_DIRS) {
  lappend rtl_options -include $folder
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $design -ignore_assertions {*}$rtl_options {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Register and net policy
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the register-by-register
# comparison with the RTL finds every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Port delays count from the mean clock arrival at the registers, as sign-off
# times them after the tree. A latency of zero keeps the estimate from charging
# the ports with the depth of the tree.
set_clock_latency 0 [all_clocks]

# A clock gate whose enable is constant would be swept without this
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                            > $report_dir/synth_results.txt
report_cell_usage                         > $report_dir/synth_cells.txt
report_estimate -path_count 4             > $report_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 -fields {fanout} > $report_dir/synth_paths.txt
report_wns                                > $report_dir/synth_wns.txt
report_tns                               >> $report_dir/synth_wns.txt

write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

set flavours [dict create L 0 R 0 SL 0]
set usage [open $report_dir/synth_cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
    dict incr flavours $flavour $count
  }
}
close $usage

set cell_total 0
dict for {flavour count} $flavours {
  incr cell_total $count
}
set vt_report [open $report_dir/synth_vt.txt w]
dict for {flavour count} $flavours {
  puts $vt_report [format "%-4s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $cell_total}]]
}
puts $vt_report [format "%-4s %8d" all $cell_total]
close $vt_report
