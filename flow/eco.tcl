# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/5_eco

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
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(ECO_NETS)]} {
  set_dont_touch [get_nets $::env(ECO_NETS)]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Detailed route of open nets
# ----------------------------------------------------------------------------

# Routes the nets that have no wires and returns the router's violations.
# Where some remain, the signal nets that they name and every signal net of
# a cell within ECO_ROUTE_WINDOW um of one lose their wires and are routed
# again, up to twice; the rest keep their wires. The top's ECO route could
# stop at 20 to 30 shorts in the crowded mouth of the channel between the
# west tiles and the store, where routing only the nets that the shorts
# named moved them, and routing every net again from the global routes
# gave some long nets to the tiles 30 to 50 ps more delay.
proc route_violations {drc_file} {
  set violations {}
  set input [open $drc_file]
  set nets {}
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
      set nets {}
      foreach source [lrange [split $line] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
    if {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend violations [list $x0 $y0 $x1 $y1 $nets]
    }
  }
  close $input
  return $violations
}

proc route_open_nets {drc_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {[info exists ::env(ECO_ROUTE_WINDOW)] ? $::env(ECO_ROUTE_WINDOW) : 3.0}]
  for {set round 0} {1} {incr round} {
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    set violations [route_violations $drc_file]
    if {[llength $violations] == 0 || $round == 2} {
      return [llength $violations]
    }
    set nets [dict create]
    foreach violation $violations {
      lassign $violation x0 y0 x1 y1 names
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      set box [list [expr {($x0 - $window) * $dbu}] [expr {($y0 - $window) * $dbu}] \
                    [expr {($x1 + $window) * $dbu}] [expr {($y1 + $window) * $dbu}]]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]
            || [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    set count 0
    dict for {name net} $nets {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "ECO route: [llength $violations] violations, $count nets near them routed again"
  }
}

# ----------------------------------------------------------------------------
# Later clock at chosen registers
# ----------------------------------------------------------------------------

# The registers that ECO_LATE_CLOCK_REGISTERS names get their clock through
# one more buffer (ECO_LATE_CLOCK_BUF) below the leaf that drives them, one
# buffer for each leaf, at the middle of its registers. Only these buffers
# are legalized, the leaves' nets are routed again, and the repairs below
# then start from the extracted result.
if {[info exists ::env(ECO_LATE_CLOCK_REGISTERS)]} {
  set late_groups [dict create]
  foreach pattern $::env(ECO_LATE_CLOCK_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "ECO_LATE_CLOCK_REGISTERS: no register matches $pattern"
    }
    foreach cell $cells {
      set inst [$block findInst [get_full_name $cell]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "ECO_LATE_CLOCK_REGISTERS: [$inst getName] has no clock net"
      }
      dict lappend late_groups [[$clock_pin getNet] getName] $inst
    }
  }

  global_route -start_incremental
  set late_old [dict create]
  foreach inst [$block getInsts] {
    dict set late_old [$inst getName] 1
  }
  set late_nets {}
  dict for {net_name insts} $late_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $insts] / $dbu}]
    set y [expr {$sum_y / [llength $insts] / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_LATE_CLOCK_BUF) \
      -load_pins [lmap inst $insts {get_pins [$inst getName]/CLK}] \
      -location [list $x $y] -buffer_name late_clock -net_name late_clock_net]
    set_dont_touch $buffer
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend late_nets [$block findNet $net_name] [[$buffer_inst findITerm Y] getNet]
    puts [format "Later clock: %3d registers of %s behind %s" [llength $insts] $net_name [$buffer_inst getName]]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $late_old [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net $late_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set late_violations [route_open_nets $report.late_clock.drc.rpt]
  if {$late_violations > 0} {
    error "ECO_LATE_CLOCK_REGISTERS: $late_violations router violations after the leaves were routed again"
  }
  puts "Later clock: [dict size $late_groups] leaves, [llength $late_nets] nets routed again"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules. The result is read for each corner.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef  $build_dir/5_eco.spef

proc read_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures ${corner}_setup_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    lappend figures ${corner}_tns_ps   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    lappend figures ${corner}_hold_ps  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $figures
}

# The SDC is read after the parasitics, so that the register that the port
# budgets refer to is picked from routed clock arrivals. Picked before them,
# it sat 7 ps early at SS on the store's tree, and every input port read
# 7 ps better than at sign-off. The parasitics are read again for the port
# loads that the SDC sets.
read_parasitics $rules $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Inputs whose hold flat timing judges against an earlier reference take
# their minimum delay that much lower for the repairs, and outputs that it
# judges so are repaired against a larger output delay. The ECO takes its
# own figures where the settings give them. Sign-off reads the constraints
# as written.
foreach {key fallback} {ECO_INPUT_HOLD_EXTRA INPUT_HOLD_EXTRA ECO_OUTPUT_SETUP_DELAY OUTPUT_SETUP_DELAY} {
  if {[info exists ::env($key)]} {
    set eco_figure($fallback) $::env($key)
  } elseif {[info exists ::env($fallback)]} {
    set eco_figure($fallback) $::env($fallback)
  }
}
if {[info exists eco_figure(INPUT_HOLD_EXTRA)]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_figure(INPUT_HOLD_EXTRA)}] \
    [get_ports $::env(INPUT_HOLD_PORTS)]
}
if {[info exists eco_figure(OUTPUT_SETUP_DELAY)]} {
  set_output_delay {*}[at_mean_arrival clk] -max $eco_figure(OUTPUT_SETUP_DELAY) \
    [get_ports $::env(OUTPUT_SETUP_PORTS)]
}

set before [slack_figures]
puts "before the ECO: $before"

# ----------------------------------------------------------------------------
# Cells and connections before the repair
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Levels that set no margins of their own keep those of the route stage.
# Cells stay where they are, so that only new and resized cells need wire.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]

global_route -start_incremental

# Rounding paths of the metal-only change
# The kept nets must reach their registers with room for the spare gates of
# the change. Their paths are tightened for a repair and then freed again,
# because the incrementer behind result_lsb left it short. The repair closes
# a miss of under 4% of the period in full and gives up sooner on a larger
# one, so the room is asked for 20 ps at a time. Asked for at once, it
# left one lane's result_lsb at 62.5 ps of the 110.
proc kept_net_slack {nets} {
  set least 1e9
  foreach net $nets {
    set path [lindex [find_timing_paths -through $net -path_delay max -scenes slow] 0]
    set least [expr {min($least, [$path slack] * 1e12)}]
  }
  return $least
}

# A net that the change drives from a later signal needs that much more
# room, which ECO_NET_SLACK_OF gives as pattern and slack pairs.
if {[info exists ::env(ECO_NET_SLACK)]} {
  set kept_nets [get_nets $::env(ECO_NETS)]
  set period [get_property [get_clocks clk] period]
  set needed [dict create]
  foreach net $kept_nets {
    dict set needed [get_full_name $net] $::env(ECO_NET_SLACK)
  }
  if {[info exists ::env(ECO_NET_SLACK_OF)]} {
    foreach {pattern slack} $::env(ECO_NET_SLACK_OF) {
      foreach net [get_nets $pattern] {
        dict set needed [get_full_name $net] $slack
      }
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set short {}
    foreach net $kept_nets {
      set least [kept_net_slack [list $net]]
      set need [dict get $needed [get_full_name $net]]
      if {$least < $need} {
        lappend short $net
        set_max_delay [expr {$period - min($need, $least + 20)}] -through $net
      }
    }
    if {[llength $short] == 0} break
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    foreach net $short {
      unset_path_exceptions -setup -through $net
    }
  }
  foreach net $kept_nets {
    set path [lindex [find_timing_paths -through $net -path_delay max -scenes slow] 0]
    puts [format "ECO: kept net %s %.1f ps of %s" [get_full_name $net] [expr {[$path slack] * 1e12}] \
      [dict get $needed [get_full_name $net]]]
  }
}

repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -skip_cell_moves -skip_placing_again \
  {*}$::env(HOLD_REPAIR_ARGS)

# Hold repair passes by some ends that miss, such as an input port whose
# register is fed by a lone buffer. Each such end gets one cell at its
# register pin: of the delay cell and the trim cells, the one that keeps the
# most hold while setup stays in margin. Where none helps, it comes out again.
proc end_slacks {pin} {
  set setup_path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  set hold_path  [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
  return [list [expr {[$setup_path slack] * 1e12}] [expr {[$hold_path slack] * 1e12}]]
}

set delay_cells 0
if {[info exists ::env(ECO_HOLD_CELL)]} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end slack] * 1e12 >= $hold_margin} break
    lappend short [get_full_name [$path_end endpoint]]
  }
  foreach name $short {
    set pin [get_pins $name]
    set hold_before [lindex [end_slacks $pin] 1]
    set cell [get_cells [get_full_name [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) \
      -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net]]]
    set best ""
    set best_hold $hold_before
    foreach candidate [concat $::env(ECO_HOLD_CELL) $::env(ECO_TRIM_CELLS)] {
      replace_cell $cell $candidate
      lassign [end_slacks $pin] setup hold
      if {$setup >= $setup_margin && $hold > $best_hold} {
        set best $candidate
        set best_hold $hold
      }
    }
    if {$best eq ""} {
      remove_buffers [get_full_name $cell]
      continue
    }
    replace_cell $cell $best
    incr delay_cells
  }
  puts "ECO: [llength $short] ends short of the hold margin, $delay_cells cells added"
}

# An input port whose window between setup and hold is narrow can be short
# of hold by a few ps with no room in setup for one more cell. Such an end
# has the hold cells on its path swapped instead, each for the cell that
# keeps the most hold while setup stays in margin, at this end and over the
# level.
set swapped_cells 0
if {[info exists ::env(ECO_HOLD_SWAP_CELLS)]} {
  set scene_slow [sta::find_scene slow]
  set short {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end slack] * 1e12 >= $hold_margin} break
    lappend short [get_full_name [$path_end endpoint]]
  }
  foreach name $short {
    set pin [get_pins $name]
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
    set cells {}
    foreach point [$path_end points] {
      set cell [get_cells -quiet -of_objects [$point pin]]
      if {$cell ne "" && [regexp {^(eco_)?hold[0-9]+$} [get_full_name $cell]]
          && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    lassign [end_slacks $pin] setup hold
    foreach cell_name $cells {
      if {$hold >= $hold_margin} break
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set level_setup [expr {min($setup_margin, [sta::worst_slack_scene $scene_slow max] * 1e12)}]
      set best $master
      set best_hold $hold
      foreach candidate $::env(ECO_HOLD_SWAP_CELLS) {
        if {$candidate eq $master} continue
        replace_cell $cell $candidate
        lassign [end_slacks $pin] trial_setup trial_hold
        if {$trial_setup >= $setup_margin && $trial_hold > $best_hold
            && [sta::worst_slack_scene $scene_slow max] * 1e12 >= $level_setup} {
          set best $candidate
          set best_hold $trial_hold
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr swapped_cells
        lassign [end_slacks $pin] setup hold
      }
    }
  }
  puts "ECO: $swapped_cells hold cells swapped at ends still short of hold"
}
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# ----------------------------------------------------------------------------
# Hold buffers on late paths
# ----------------------------------------------------------------------------

# Setup repair leaves the hold buffers alone. Where an end still misses the
# setup margin, each hold buffer on its path takes the fastest of the trim
# cells that keeps the end's hold margin. Input ports need this, since the
# route stage padded them for hold against a reference register that it
# picked before extraction.
# Only cells no wider than the buffer are tried, because a wider one moved
# up to 10 um among the locked cells and lost more on its wires than it
# gained.
set trimmed 0
if {[info exists ::env(ECO_TRIM_CELLS)]} {
  set late {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end slack] * 1e12 >= $setup_margin} break
    set buffers {}
    foreach point [$path_end points] {
      set cell [get_cells -quiet -of_objects [$point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_full_name $cell] ni $buffers} {
        lappend buffers [get_full_name $cell]
      }
    }
    lappend late [list [get_full_name [$path_end endpoint]] $buffers]
  }

  foreach entry $late {
    lassign $entry pin_name buffers
    set pin [get_pins $pin_name]
    foreach name $buffers {
      lassign [end_slacks $pin] setup hold
      if {$setup >= $setup_margin} break
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set width [[[ord::get_db] findMaster $master] getWidth]
      set best $master
      set best_setup $setup
      foreach candidate $::env(ECO_TRIM_CELLS) {
        if {$candidate eq $master || [[[ord::get_db] findMaster $candidate] getWidth] > $width} continue
        replace_cell $cell $candidate
        lassign [end_slacks $pin] trial_setup trial_hold
        if {$trial_hold >= $hold_margin && $trial_setup > $best_setup} {
          set best $candidate
          set best_setup $trial_setup
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr trimmed
      }
    }
  }
  puts "ECO: [llength $late] ends short of the setup margin, $trimmed hold buffers trimmed"
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no routed neighbour moves
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net whose pins changed, or whose cells were resized or moved, loses its
# wires and is routed again from the incremental global routes
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells $inst
  }
}

set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed_cells] cells changed, [dict size $touched] nets routed again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Existing wires are loaded as they are and only the open nets are routed
file delete -force $report.drc.rpt
set router_violations 0
if {[dict size $touched] > 0} {
  set router_violations [route_open_nets $report.drc.rpt]
}

# Written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_parasitics $rules $spef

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
puts $out [format "%-24s %d" changed_cells [llength $changed_cells]]
puts $out [format "%-24s %d" delay_cells $delay_cells]
puts $out [format "%-24s %d" swapped_hold_cells $swapped_cells]
puts $out [format "%-24s %d" trimmed_buffers $trimmed]
puts $out [format "%-24s %d" rerouted_nets [dict size $touched]]
puts $out [format "%-24s %d" router_violations $router_violations]
foreach {key value} $before {
  puts $out [format "%-24s %.1f" before_$key $value]
}
foreach {key value} [slack_figures] {
  puts $out [format "%-24s %.1f" $key $value]
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report.hold.txt
puts [read [open $report.txt]]
