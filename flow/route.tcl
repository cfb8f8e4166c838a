# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/5_route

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

# The tree is built, so port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the metal-only changes build on keep their drivers and names
if {[info exists ::env(ECO_NETS)]} {
  set_dont_touch [get_nets $::env(ECO_NETS)]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets that the router's report names in a violation lose their wires and
# are routed again beside the rest, for up to two rounds, because a crowded
# corner can keep a few shorts that extraction refuses.
proc reroute_violations {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set names {}
    set input [open $report]
    foreach line [split [read $input] "\n"] {
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend names $name
          }
        }
      }
    }
    close $input
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      return
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "reroute: round $round, [llength $names] nets routed again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the stage here, with the congestion map written for the
# cells and pins that cause it
if {[catch {global_route -guide_file $build_dir/5_route.guide \
      -congestion_report_file $report.congestion.rpt -verbose} message]} {
  puts "global route overflows: $message"
  puts "congestion map: $report.congestion.rpt"
  exit 1
}

# Repair on the global routes, which are then updated where cells changed.
# The scan enable is held by case analysis, which hides its slew from design
# repair, but it switches in shift. The case is lifted for design repair.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
repair_design
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]

# A level whose clock the global routes misjudge repairs setup alone here,
# and hold only on the extracted wires below
if {[info exists ::env(HOLD_AFTER_EXTRACTION)] && $::env(HOLD_AFTER_EXTRACTION)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
} else {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology file states no antenna rules, so the check is expected
# to find nothing. It runs all the same, and a finding is repaired with
# metal bridges.
set antenna_violations [check_antennas -report_file $report.antenna.txt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  set antenna_violations [check_antennas -report_file $report.antenna.txt]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
reroute_violations $report.drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which serves both corners
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# The port budgets are read again, so that their reference register is
# picked from the routed clock arrivals, as in the ECO and at sign-off.
# Picked before routing, it read the tile's scan_in ends 3.6 ps better at FF
# than the ECO did. The parasitics are read again for the port loads that
# the constraints set.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# Inputs whose hold flat timing judges against an earlier reference take
# their minimum delay that much lower for the repairs. Sign-off reads the
# constraints as written.
if {[info exists ::env(INPUT_HOLD_EXTRA)]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(INPUT_HOLD_EXTRA)}] \
    [get_ports $::env(INPUT_HOLD_PORTS)]
}

# Outputs that flat timing judges against an earlier reference are repaired
# against a larger output delay
if {[info exists ::env(OUTPUT_SETUP_DELAY)]} {
  set_output_delay {*}[at_mean_arrival clk] -max $::env(OUTPUT_SETUP_DELAY) \
    [get_ports $::env(OUTPUT_SETUP_PORTS)]
}

# New and moved cells are routed again from what is left of their wires
global_route -start_incremental
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
repair_design
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
reroute_violations $report.drc.rpt

# The count comes from the router's report of what it left
set router_violations 0
set input [open $report.drc.rpt]
foreach line [split [read $input] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr router_violations
  }
}
close $input

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}

set cells 0
set buffers 0
set cell_area 0.0
set fixed_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set out [open $report.txt w]
puts $out [format "%-24s %s" level $level]
puts $out [format "%-24s %d" cells $cells]
puts $out [format "%-24s %d" buffers $buffers]
puts $out [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $out [format "%-24s %.1f" utilization_pct [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $out [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $out [format "%-24s %d" antenna_violations $antenna_violations]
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
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
# Limits are read with the scan enable free, as it switches in shift
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]

# Slack through the nets that the metal-only changes build on
if {[info exists ::env(ECO_NETS)]} {
  set out [open $report.eco_nets.txt w]
  puts $out [format "%-64s %10s" net slack_ps]
  foreach pattern $::env(ECO_NETS) {
    set nets [get_nets -quiet $pattern]
    if {![llength $nets]} {
      error "ECO net pattern '$pattern' matches no net"
    }
    foreach net $nets {
      set path [lindex [find_timing_paths -through $net -path_delay max] 0]
      puts $out [format "%-64s %10.1f" [get_full_name $net] [expr {[$path slack] * 1e12}]]
    }
  }
  close $out
}
puts [read [open $report.txt]]
