# ============================================================================
# partition_clocks.tcl
# Clock arrival at partition registers against the top's
# ============================================================================

# A partition's registers see the arrival at its clock pin plus its own
# insertion delay, which its timing view gives as the early and late clock
# tree paths of that pin, tabled by input slew. The tree builder balances the
# late ends. Both the mid-points and the late ends are compared here, at the
# slow corner, with the top's own registers.

# Early and late insertion in ps at the given input slew, from a view's tables
proc view_insertion {lib_file slew} {
  set input [open $lib_file]
  set text [read $input]
  close $input

  set tree_path {_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}
  set delays {}
  foreach side {min max} {
    if {![regexp $side$tree_path $text -> template values]} {
      error "$lib_file has no ${side}_clock_tree_path"
    }
    set table_path [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
    regexp $table_path $text -> index
    set index [split $index ,]
    set values [split $values ,]

    set delay [lindex $values end]
    if {$slew <= [lindex $index 0]} {
      set delay [lindex $values 0]
    }
    for {set point 1} {$point < [llength $index]} {incr point} {
      set x0 [lindex $index [expr {$point - 1}]]
      set x1 [lindex $index $point]
      if {$slew > $x0 && $slew <= $x1} {
        set y0 [lindex $values [expr {$point - 1}]]
        set y1 [lindex $values $point]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

# Early and late arrival in ps of a rising clk edge at a pin
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

set top_mean 0.0
set top_late 0.0
set top_count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[catch {rise_arrival $pin slow} arrival]} continue
  lassign $arrival early late
  set top_mean [expr {$top_mean + ($early + $late) / 2.0}]
  set top_late [expr {max($top_late, $late)}]
  incr top_count
}
set top_mean [expr {$top_mean / max($top_count, 1)}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set views [dict create]
foreach master $::env(PARTITION_MASTERS) lib_file $::env(PARTITION_LIB_FILES) {
  dict set views $master $lib_file
}

set out [open $report.levels.txt w]
puts $out [format "%-10s %-10s %7s %8s %8s %8s %8s %8s %8s" \
  instance master slew_ps pin_ps tree_ps mean_ps offset_ps late_ps offset_ps]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $views $master]} continue
  set pin [get_pins [$inst getName]/clk]
  set slew [get_property $pin slew_max_rise]
  lassign [rise_arrival $pin slow] pin_early pin_late
  lassign [view_insertion [dict get $views $master] $slew] tree_early tree_late
  set pin_mid [expr {($pin_early + $pin_late) / 2.0}]
  set tree_mid [expr {($tree_early + $tree_late) / 2.0}]
  set mean [expr {$pin_mid + $tree_mid}]
  set late [expr {$pin_late + $tree_late}]
  puts $out [format "%-10s %-10s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $master \
    $slew $pin_mid $tree_mid $mean [expr {$mean - $top_mean}] $late [expr {$late - $top_late}]]
}
puts $out [format "%-10s %-10s %7s %8s %8s %8.1f %8s %8.1f %8s" top "" "" "" "" $top_mean "" $top_late ""]
close $out
puts [read [open $report.levels.txt]]
