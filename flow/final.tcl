# ============================================================================
# final.tcl
# Fill, final checks and hand-off views
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/6_final
set stem      [file rootname $::env(OUTPUT_DB)]

file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $file
}
foreach file [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $file
}
if {[info exists ::env(PARTITION_LIB_FILES)]} {
  foreach file $::env(PARTITION_LIB_FILES) {
    read_liberty -corner slow $file
    read_liberty -corner fast [string map {_ss.lib _ff.lib} $file]
  }
}

read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $report.placement.txt

# The router's own checker, run afresh with the fillers in place
drt::check_drc -output_file $report.drc.rpt
set router_violations 0
set input [open $report.drc.rpt]
foreach line [split [read $input] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr router_violations
  }
}
close $input

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog $stem.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which serves both corners. The
# result is read for each corner, because read once for both it left setup
# at SS 17 ps worse than sign-off's reading (run 105).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

# The constraints are read again on the extracted clock tree, so that the
# port budgets count from the register nearest the routed mean arrival. The
# parasitics follow once more for the port loads that the constraints set.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
write_sdc $stem.sdc

set cells 0
set registers 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^(S?DFF|SDF)} $name]} {
    incr registers
  }
}

set out [open $report.txt w]
puts $out [format "%-24s %s" level $level]
puts $out [format "%-24s %d" cells $cells]
puts $out [format "%-24s %d" registers $registers]
puts $out [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $out [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $out [format "%-24s %d" router_violations $router_violations]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-24s %.1f" ${corner}_setup_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $out [format "%-24s %.1f" ${corner}_tns_ps [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  puts $out [format "%-24s %.1f" ${corner}_hold_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $out

report_clock_skew -setup -digits 1 > $report.skew.txt
report_clock_skew -hold -digits 1 >> $report.skew.txt
report_clock_latency -include_internal_latency -digits 1 >> $report.skew.txt

# Partition registers against the top's
if {[info exists ::env(PARTITION_LIB_FILES)]} {
  source [file join [file dirname [info script]] partition_clocks.tcl]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
# Limits are read with the scan enable free, as it switches in shift
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]
puts [read [open $report.txt]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The top places each partition from this abstract. Its timing views are
# written by flow/views.tcl, one corner to a session.
if {$level ne "wgu_top"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
