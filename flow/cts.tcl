# ============================================================================
# cts.tcl
# Clock tree, timing repair after the tree and legalization
# ============================================================================

source $::env(SETTINGS)
set level     $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/4_cts

file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
# The SRAMs have one typical view, which serves both.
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
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 with about 19 ohm/um
set_wire_rc -clock -layer M5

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

# ----------------------------------------------------------------------------
# SRAM clock pins off the clock nets
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their registers and costs hold buffers on every SRAM input.
# Their clock pins are taken off here and joined to the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_SRAM_MASTERS) [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Port register spine
# ----------------------------------------------------------------------------

# The stream ports' registers are judged against their own mean arrival at
# every corner. Left to the tree builder, they hung from two branches that
# run apart for 200 um, one of them up a channel and back, and their
# arrivals differed by 60 ps at FF after routing. They get a spine of their
# own along the south strip instead: equal wire and equal cells on every
# branch, so the arrivals stay together at every corner. The tree builder
# then sees the spine's root as one sink with the spine's insertion delay.

# Registers that a port reaches through logic, in either direction
proc port_registers {ports} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$output != [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict set registers $inst 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isInputSignal] == $output && [$next getNet] ne "NULL"
              && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# A buffer at a point, driving the given pins
proc spine_buffer {cell pins x y} {
  set names {}
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
      error "port spine: no single pin $name"
    }
    lappend names $found
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $names -location [list $x $y] \
    -buffer_name port_spine -net_name port_spine_net]
  lappend ::spine_buffers $buffer
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

if {[info exists ::env(CTS_SPINE_PORTS)]} {
  set ::spine_buffers {}
  set port_names {}
  foreach pattern $::env(CTS_SPINE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend port_names [$bterm getName]
      }
    }
  }

  # Clock pins of the registers, in the order of their place along the strip
  set sinks {}
  foreach register [port_registers $port_names] {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [$register getLocation] x y
    lappend sinks [list $x $y $clock_pin]
  }
  set sinks [lsort -integer -index 0 $sinks]
  if {[llength $sinks] == 0} {
    error "CTS_SPINE_PORTS: no register at the ports $::env(CTS_SPINE_PORTS)"
  }

  # Leaf buffers over runs of neighbouring registers
  set leaves {}
  set per_leaf $::env(CTS_SPINE_LEAF_SINKS)
  for {set first 0} {$first < [llength $sinks]} {incr first $per_leaf} {
    set group [lrange $sinks $first [expr {$first + $per_leaf - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set x [expr {$sum_x / [llength $group] / $dbu}]
    set y [expr {$sum_y / [llength $group] / $dbu}]
    set leaf [spine_buffer $::env(CTS_SPINE_LEAF_BUF) [lmap sink $group {lindex $sink 2}] $x $y]
    lappend leaves [list [expr {$x * $dbu}] [$leaf findITerm A]]
  }

  # Halve the strip's span until each part holds a few leaves. Every part
  # gets a buffer at its middle, at every level, so every leaf has the
  # same cells and the same wire above it. The levels stop at
  # CTS_SPINE_ROOT_LEVEL: its 2^level buffers are the spine's roots, each
  # a sink of the tree builder, which reaches them over the partitions
  # instead of along the crowded strip.
  set span_x0 [lindex $sinks 0 0]
  set span_x1 [lindex $sinks end 0]
  set spine_y [expr {$::env(CTS_SPINE_Y) * $dbu}]
  set levels $::env(CTS_SPINE_LEVELS)
  set root_level $::env(CTS_SPINE_ROOT_LEVEL)
  if {$root_level < 0 || $root_level > $levels} {
    error "CTS_SPINE_ROOT_LEVEL $root_level lies outside 0 to $levels"
  }
  set parts [expr {1 << $levels}]
  set width [expr {double($span_x1 - $span_x0 + 1) / $parts}]
  set inputs {}
  for {set part 0} {$part < $parts} {incr part} {
    set pins {}
    foreach leaf $leaves {
      if {int(([lindex $leaf 0] - $span_x0) / $width) == $part
          || ($part == $parts - 1 && [lindex $leaf 0] >= $span_x0 + $parts * $width)} {
        lappend pins [lindex $leaf 1]
      }
    }
    lappend inputs $pins
  }
  for {set level $levels} {$level >= $root_level} {incr level -1} {
    set parts [expr {1 << $level}]
    set width [expr {double($span_x1 - $span_x0 + 1) / $parts}]
    set outputs {}
    for {set part 0} {$part < $parts} {incr part} {
      set pins [lindex $inputs $part]
      if {[llength $pins] == 0} {
        lappend outputs {}
        continue
      }
      set x [expr {($span_x0 + ($part + 0.5) * $width) / $dbu}]
      set node [spine_buffer $::env(CTS_SPINE_BUF) $pins $x [expr {$spine_y / $dbu}]]
      lappend outputs [$node findITerm A]
    }
    set inputs {}
    for {set part 0} {$part < [llength $outputs]} {incr part 2} {
      lappend inputs [lsearch -all -inline -not [lrange $outputs $part [expr {$part + 1}]] {}]
    }
  }
  # Held, so that the tree builder and repair leave the spine as built
  foreach buffer $::spine_buffers {
    set_dont_touch $buffer
  }
  puts [format "Port register spine: %d registers, %d leaves, %d levels above them, %d roots" \
    [llength $sinks] [llength $leaves] [expr {$levels - $root_level + 1}] \
    [llength [lsearch -all -inline -not $outputs {}]]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  {*}$::env(CTS_ARGS)
report_cts -out_file $report.cts.txt

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder reaches each partition's clock pin early by the insertion
# delay that the partition's view gives, so that its registers see the top's
# arrival. Once routed, the top's own tree came out slower than the
# builder's estimate, and the partitions' registers arrived ahead of the
# top's (CTS_PARTITION_DELAY in the settings gives the figures). Each pin
# therefore gets a chain of buffers of its own, at the leaf buffer that
# drives it, held so that repair leaves it as built.
if {[info exists ::env(CTS_PARTITION_DELAY)]} {
  foreach {master count} $::env(CTS_PARTITION_DELAY) {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set clock_pin [$inst findITerm clk]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "CTS_PARTITION_DELAY: [$inst getName] has no clock net"
      }
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "CTS_PARTITION_DELAY: no driver on the clock pin of [$inst getName]"
      }
      lassign [$driver getLocation] x y
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [insert_buffer -buffer_cell $::env(CTS_PARTITION_DELAY_BUF) \
          -load_pins [get_pins [$inst getName]/clk] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name partition_clock_delay -net_name partition_clock_net]
        set_dont_touch $buffer
      }
      puts [format "Partition clock pin %-8s %d buffers beside %s" [$inst getName] $count [$driver getName]]
      incr found
    }
    if {$found == 0} {
      error "CTS_PARTITION_DELAY: no instance of $master"
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Nets below the given one that drive register clock pins, through the
# buffers of the tree
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, fed from that leaf buffer's input, so it sees the arrival of its
# registers and the leaf keeps its slew. A pin farther than the reach (the
# north banks of the store, whose pins lie at the die's edge) gets a second
# buffer at the pin, so the long wire has a driver at each end.
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf ""
  set leaf_driver ""
  set best_distance 1e18
  foreach net [register_leaves [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set leaf $net
        set leaf_driver [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} {
    error "no register leaf under $root_name for [$sram getName]"
  }

  # A leaf driven straight by a clock gate takes the SRAM as it is
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $iterm connect $leaf
    continue
  }
  $iterm connect [[$leaf_driver findITerm A] getNet]
  lassign [$leaf_driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUF) \
    -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet]
  set_dont_touch $buffer

  set distance_um [expr {double($best_distance) / $dbu}]
  if {$distance_um > $::env(CTS_SRAM_REACH)} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUF) \
      -load_pins [get_pins [$sram getName]/clk] \
      -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name sram_clkbuf -net_name sram_clknet]
    set_dont_touch $buffer
  }
  puts [format "SRAM clock %-56s beside %-24s %6.1f um from its pin" \
    [$sram getName] [$leaf_driver getName] $distance_um]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_regroup.tcl]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan enable is held by case analysis, which hides its slew from
# design repair, but it switches in shift. The case is lifted for design
# repair alone.
report_clock_skew -setup -digits 1 > $report.skew_before.txt
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
repair_design
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]

# Every port that switches must meet a buffer or inverter before any logic.
# The buffers go in ahead of timing repair, which then counts them, and are
# held so that setup repair does not take them out again. Being held, they
# are not resized, so the port buffer is strong enough for a long wire.
# Where CTS_HOLD_PORT_NETS is 1, the port's own net is held too, at every
# port, so that no repair of a later stage hangs logic on it beside the
# buffer that meets the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {$direction eq $side
        && ![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set_dont_touch [insert_buffer -net $net -buffer_cell $::env(PORT_BUF) \
      -buffer_name port_buf -net_name port_net]
  }
  if {[info exists ::env(CTS_HOLD_PORT_NETS)] && $::env(CTS_HOLD_PORT_NETS)} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold buffers go in after setup, at both corners. The margin is kept small
# here and made up after global routing, because buffers put in against the
# placement estimate cannot be taken out again where routing shifts the
# clock. The delay cells are freed for hold repair alone.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set cells 0
set slvt_cells 0
set buffers 0
set cell_area 0.0
set fixed_area 0.0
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
  if {[string match {BUF*} [$master getName]]} {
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

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
report_design_area
puts [read [open $report.txt]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::env(OUTPUT_DB)
