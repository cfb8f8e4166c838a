# ============================================================================
# flat_timing.tcl
# Timing of the whole hierarchy at one corner
# ============================================================================

set_thread_count $::env(THREADS)

set top         $::env(FLAT_TOP)
set corner      $::env(FLAT_CORNER)
set output_dir  $::env(FLAT_DIR)
set top_stage   $::env(FLAT_TOP_STAGE)
set partitions  $::env(FLAT_PARTITIONS)
set report_file $output_dir/${top}_$corner.txt

switch -- $corner {
  ss      { set cell_libs $::env(SLOW_LIB_FILES) }
  ff      { set cell_libs $::env(FAST_LIB_FILES) }
  default { error "FLAT_CORNER must be ss or ff, not '$corner'" }
}

file mkdir $output_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells come first, because the first library read sets the units (ps
# and fF, as the constraints are written)
foreach file [concat $cell_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Top netlist and parasitics of a placed top
# ----------------------------------------------------------------------------

# A top that is only placed has no netlist or SPEF of its own yet. Its wires
# are estimated from the placement in a session of their own, because the
# placed database holds the partitions as abstracts and can't be bound to
# their netlists.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  source $::env(SETTINGS)
  foreach file $::env(PARTITION_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(FLAT_TOP_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $output_dir/${top}_place.spef
  write_verilog $output_dir/${top}_place.v
  exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)

# A partition is named by its build folder, whose final netlist and SPEF
# are read, or by the stem of another pair of them (an A1 layout), as
# folder/module:stem
set partition_files {}
foreach entry $partitions {
  lassign [split $entry :] directory stem
  if {$stem eq ""} {
    set stem 6_final
  }
  set module [file tail $directory]
  foreach file [list $directory/$stem.v $directory/$stem.spef] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  read_verilog $directory/$stem.v
  dict set partition_files $module $directory/$stem.spef
}
foreach file [list $top_netlist $top_spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_verilog $top_netlist

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "%-16s %s" top $top]
puts $report [format "%-16s %s" corner $corner]
puts $report [format "%-16s %s" top_stage $top_stage]
puts $report [format "%-16s %s" top_netlist $top_netlist]
puts $report [format "%-16s %s" top_spef $top_spef]

foreach mode {func shift} {
  link_design $top

  # Parasitics by instance, then the top's own wires
  set bound {}
  foreach instance [get_cells *] {
    set module [get_property $instance ref_name]
    if {[dict exists $partition_files $module]} {
      set name [get_full_name $instance]
      read_spef -path $name [dict get $partition_files $module]
      lappend bound "$name=$module"
    }
  }
  read_spef $top_spef
  puts $report [format "%-16s %s %s" instances $mode [lsort $bound]]

  # The port budgets follow the mean arrival of a built tree only
  set ::clock_tree_built [expr {$top_stage eq "final"}]
  read_sdc $::env(SDC_DIR)/$top.$mode.sdc

  # The top's constraints derate only the row-pointer macro. The partitions'
  # 256x128 macros take the same doubled derate as in their own constraints.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

  # A placed top has no clock tree yet, so its clocks stay ideal in every level
  if {$top_stage eq "final"} {
    set_propagated_clock [all_clocks]
  }

  # Drivers without parasitics whose nets have loads. Tie cells are left out,
  # because their nets carry constants.
  set annotation_file $output_dir/${top}_annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set unannotated {}
  set input [open $annotation_file]
  foreach line [lrange [split [read $input] "\n"] 1 end] {
    set pin_name [string trim $line]
    if {$pin_name eq ""} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $pin_name
    }
  }
  close $input
  puts $report [format "%-16s %s %d" unannotated $mode [llength $unannotated]]
  puts $report [format "%-16s %s %s" clocks $mode [expr {$top_stage eq "final" ? "propagated" : "ideal"}]]
  foreach pin_name [lrange $unannotated 0 19] {
    puts $report [format "%-16s %s %s" unannotated_pin $mode $pin_name]
  }

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts $report [format "%-16s %-6s %-4s %10.1f" setup_ps $mode $corner $setup]
  puts $report [format "%-16s %-6s %-4s %10.1f" hold_ps  $mode $corner $hold]

  # Kept nets of the metal-only changes, worst setup path through each
  if {$mode eq "func" && $corner eq "ss"} {
    foreach pattern $::env(FLAT_KEPT_NETS) {
      set nets [get_nets -quiet -hierarchical $pattern]
      puts $report [format "%-16s %s %d" kept_pattern $pattern [llength $nets]]
      foreach net $nets {
        set path [lindex [find_timing_paths -through $net -path_delay max] 0]
        if {$path eq ""} {
          puts $report [format "%-16s %s untimed" kept_net [get_full_name $net]]
          continue
        }
        puts $report [format "%-16s %s %.1f %s" kept_net [get_full_name $net] \
          [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
      }
    }
  }

  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -fields {slew cap fanout} \
    > $output_dir/${top}_setup_${mode}_$corner.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
    > $output_dir/${top}_hold_${mode}_$corner.txt
}

puts $report "end"
close $report
puts [read [open $report_file]]
