# ============================================================================
# place.tcl
# Global placement, design repair and legalization
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/3_place

file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $file
}
if {[info exists ::env(PARTITION_VIEW_STAGES)]} {
  puts "partition views: $::env(PARTITION_VIEW_STAGES)"
}
if {[info exists ::env(PARTITION_LIB_FILES)]} {
  foreach file $::env(PARTITION_LIB_FILES) {
    read_liberty $file
  }
}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the metal-only changes build on keep their drivers and names
# from the first repair on
if {[info exists ::env(ECO_NETS)]} {
  set_dont_touch [get_nets $::env(ECO_NETS)]
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Where the constraints give a reset port only part of a cycle to reach its
# synchronizer, both stages are held beside the pin during global placement
# and legalized there afterwards
set synchronizers {}
foreach port $::env(RESET_SYNC_AT_PIN) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus FIRM
      lappend synchronizers $inst
    }
  }
}

# A synchronizer whose output gates ports is held beside the first of them,
# since its reset port has the whole cycle to reach it
if {[info exists ::env(SYNC_BESIDE_PORT)]} {
  foreach {instance port} $::env(SYNC_BESIDE_PORT) {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    set stages 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match "$instance.*" $name] && [[$inst getMaster] isSequential]} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus FIRM
        lappend synchronizers $inst
        incr stages
      }
    }
    if {$stages == 0} {
      error "SYNC_BESIDE_PORT: no register of $instance"
    }
  }
}

# Registers that a partition pin reaches through buffers and inverters alone
proc pin_registers_of {net patterns depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] ni {D Q QN}} continue
      set name [string map {\\ ""} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend found $inst
          break
        }
      }
      continue
    }
    if {$depth == 0} continue
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL"} continue
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set other [expr {[$iterm isOutputSignal] ? [lindex $inputs 0] : [lindex $outputs 0]}]
    lappend found {*}[pin_registers_of [$other getNet] $patterns [expr {$depth - 1}]]
  }
  return $found
}

set strip_top [[$block getCoreArea] yMax]
set partitions {}
if {[info exists ::env(PARTITION_MASTERS)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITION_MASTERS)} {
      lappend partitions $inst
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
}

# Registers at partition pins go to the strip's upper rows straight below
# their pin, averaged over the pins they reach, in the first row with room
set pin_registers {}
if {[info exists ::env(PIN_REGISTERS)]} {
  set pin_x [dict create]
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      foreach register [lsort -unique [pin_registers_of $net $::env(PIN_REGISTERS) 2]] {
        dict lappend pin_x [$register getName] $x
      }
    }
  }

  # The partitions' halo has no rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round([lindex $::env(MACRO_HALO) 1] * $dbu)}]
  set core_y0 [[$block getCoreArea] yMin]
  set top_row [expr {$core_y0 + ($strip_top - $halo - $row_height - $core_y0) / $row_height * $row_height}]
  set row_ends {}
  set order {}
  dict for {name xs} $pin_x {
    lappend order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $name]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry x name
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width / 2}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $left} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$left + $width}]
    $inst setLocation $left [expr {$top_row - $row * $row_height}]
    lappend pin_registers $inst
  }
  puts "pin registers: [llength $pin_registers] in [llength $row_ends] rows"
}
foreach inst $pin_registers {
  $inst setPlacementStatus FIRM
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach inst [concat $synchronizers $pin_registers] {
  $inst setPlacementStatus PLACED
}

# Ports that feed partitions with no cell between get one buffer for each
# column of partition pins, in the strip below the pins. Left as one net,
# such a port was routed across the store, where the top has no horizontal
# layer. The buffers come after global placement, whose timing-driven
# repair would take them out again.
if {[info exists ::env(PIN_BUFFER_PORTS)]} {
  foreach port $::env(PIN_BUFFER_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set columns [dict create]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      dict lappend columns [expr {$x / (5 * $dbu)}] [list $x [$iterm getName]]
    }
    dict for {column pins} $columns {
      set x [lindex [lindex $pins 0] 0]
      insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) \
        -load_pins [get_pins [lmap pin $pins {lindex $pin 1}]] \
        -location [list [expr {$x / double($dbu)}] [expr {($strip_top / double($dbu)) - 3}]] \
        -buffer_name ${port}_column -net_name ${port}_column
    }
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# scan_en sits under case analysis in the functional constraints, and
# repair leaves such ports unbuffered unless told. It drives every scan flop.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

detailed_placement
source [file dirname [info script]]/spares.tcl
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set out [open $report.txt w]
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $out [format "%-24s %s" level $level]
puts $out [format "%-24s %d" cells $cells]
puts $out [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $out [format "%-24s %.1f" utilization_pct [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $out [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $out [format "%-24s %.1f" worst_slack_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "%-24s %.1f" total_negative_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Logic and wire shares of the worst paths, from the arrival at each pin
puts $out ""
puts $out [format "%9s %8s %8s  %-50s %s" slack_ps logic_ps wire_ps startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set logic 0.0
  set wire 0.0
  set previous ""
  foreach point [$path_end points] {
    set arrival [$point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property [$point pin] direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set logic [expr {$logic + $step}]
      }
    }
    set previous $arrival
  }
  puts $out [format "%9.1f %8.1f %8.1f  %-50s %s" \
    [expr {[$path_end slack] * 1e12}] [expr {$logic * 1e12}] [expr {$wire * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $out

report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
puts [read [open $report.txt]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top places each partition as a block from its abstract and its timing
# view at the slow corner. The view is timed in a mode of its own without the
# inputs' driving cell, which would otherwise count into every arc from a
# port and hide hold at the top.
if {$level ne "wgu_top"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/${level}_place.lef

  set view_sdc $build_dir/${level}_view.sdc
  set input [open $::env(SDC_FUNC)]
  set output [open $view_sdc w]
  foreach line [split [read $input] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output

  # The view takes its operating conditions from the last library listed, so
  # the slow cell libraries follow the macros' typical ones
  read_sdc -mode view $view_sdc
  define_scene view_ss -mode view -liberty [concat $::env(MACRO_LIB_FILES) $::env(SLOW_LIB_FILES)]
  estimate_parasitics -placement
  write_timing_model -scene view_ss -library_name ${level}_ss $build_dir/${level}_place_ss.lib
}

# ----------------------------------------------------------------------------
# South strip
# ----------------------------------------------------------------------------

# The top has only M7 over the partitions, and M7 runs north and south, so
# every top wire between the tile columns crosses in the south strip. A trial
# global route counts the nets that cross the strip's middle on each layer.
if {[info exists ::env(PARTITION_MASTERS)]} {
  # The router writes its congestion report only when it overflows, so an
  # old one would stand for this run
  set guide_file $build_dir/3_place.guide
  file delete -force $report.congestion.rpt
  global_route -guide_file $guide_file -congestion_report_file $report.congestion.rpt \
    -allow_congestion -verbose

  set strip_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITION_MASTERS)} {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
  set die [$block getDieArea]
  set cut [expr {([$die xMin] + [$die xMax]) / 2}]

  set crossings [dict create]
  set input [open $guide_file]
  set net ""
  while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ni {( )}} {
      set net [lindex $fields 0]
    } elseif {[llength $fields] == 5} {
      lassign $fields x0 y0 x1 y1 layer
      if {$y1 <= $strip_top && $x0 < $cut && $x1 > $cut && $x1 - $x0 > $y1 - $y0} {
        dict set crossings $layer $net 1
        dict set crossings all $net 1
      }
    }
  }
  close $input

  set out [open $report.strip.txt w]
  puts $out [format "%-8s %8s %8s" layer nets tracks]
  foreach layer [lsort [dict keys $crossings]] {
    if {$layer eq "all"} continue
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    puts $out [format "%-8s %8d %8d" $layer [dict size [dict get $crossings $layer]] \
      [expr {($strip_top - [$die yMin]) / $pitch}]]
  }
  puts $out [format "%-8s %8d" nets [dict size [dict get $crossings all]]]
  close $out
  puts [read [open $report.strip.txt]]
}
