# ============================================================================
# a1_rounding.tcl
# A1 round-to-nearest-even on spare cells, metal only
# ============================================================================

source $::env(SETTINGS)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/a1_rounding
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

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef  ${stem}_a0.spef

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

# Worst setup at SS and hold at FF of the paths through one pin or net
proc through_slacks {object} {
  set setup [lindex [find_timing_paths -through $object -path_delay max -scenes slow] 0]
  set hold  [lindex [find_timing_paths -through $object -path_delay min -scenes fast] 0]
  return [list [expr {[$setup slack] * 1e12}] [expr {[$hold slack] * 1e12}]]
}

# The SDC is read after the parasitics, as in the timing ECO, so that the
# port budgets count from the routed clock arrivals
read_parasitics $rules $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set before [slack_figures]
puts "before the change: $before"

# ----------------------------------------------------------------------------
# Cells and connections before the change
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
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
# Rounding select of each lane
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The A0 select is a copy of the registered guard bit, so its present driver
# becomes the guard input of the new gates. The walk back to the register
# proves that nothing else carries the copy: each net on the way may feed
# only the next cell and scan inputs, or loads would keep the old rounding.
proc guard_chain {select} {
  set net $select
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {![string match *round_up_3* [$inst getName]]} {
        error "[$select getName] comes from [$inst getName], not the rounding register"
      }
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      break
    }
    if {![regexp {^(INV|BUF|HB)} [$master getName]]} {
      error "[$select getName] is driven through [$master getName] [$inst getName]"
    }
    set input [single_input $inst]
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set next [$input getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
      if {[[$iterm getMTerm] getName] ne "SI"} {
        error "[$next getName] also feeds [[$iterm getInst] getName]"
      }
    }
    set net $next
  }
  if {$inverted} {
    error "[$select getName] holds the complement of the rounding register"
  }
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

# Complement of a kept net, taken from the input of its inverter
proc complement_of {net} {
  set inst [[driver_of $net] getInst]
  if {![string match INV* [[$inst getMaster] getName]]} {
    error "[$net getName] is not driven by an inverter"
  }
  return [[single_input $inst] getNet]
}

# A spare is free while every input hangs on its set's tie net and its
# output is open
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_tie_net [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Free spares of one kind, nearest to a point first
proc nearest_spares {block master x y count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || ![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    if {[$inst getName] in $::taken || ![free_spare $inst]} continue
    lassign [centre [$inst getBBox]] sx sy
    lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] [$inst getName] $inst]
  }
  if {[llength $found] < $count} {
    error "[llength $found] free [$master getName] spares, $count needed"
  }
  set chosen {}
  foreach entry [lrange [lsort -integer -index 0 [lsort -index 1 $found]] 0 $count-1] {
    lappend chosen [lindex $entry 2]
    lappend ::taken [lindex $entry 1]
  }
  return $chosen
}

set lanes {}
foreach net [$block getNets] {
  if {[string match *u_accum_adder.round_up [$net getName]]} {
    lappend lanes [string range [$net getName] 0 end-[string length .round_up]]
  }
}
set lanes [lsort $lanes]
if {[llength $lanes] == 0} {
  error "no rounding select found"
}

set or_master  [$db findMaster [lsearch -inline $::env(SPARE_CELLS) OA21*]]
set nand_master [$db findMaster [lsearch -inline $::env(SPARE_CELLS) NAND2*]]

# Sticky comes last, from a four-level AND tree, and the select still has
# about 270 ps of decode to the result registers. One OA21 on round_or_sticky
# beside the loads missed setup at SS by 27 ps. The gates therefore stand
# beside the sticky inverter, round OR lsb comes early from a NAND2 of the
# complements, and the load with the least A0 slack gets an OA21 of its own.
set taken {}
set plan {}
foreach lane $lanes {
  set select [$block findNet $lane.round_up]
  foreach name {sticky round result_lsb} {
    set $name [$block findNet $lane.$name]
    if {[set $name] eq "NULL"} {
      error "$lane.$name is missing"
    }
  }
  guard_chain $select
  set round_complement [complement_of $round]
  set lsb_complement   [complement_of $result_lsb]

  set critical ""
  set critical_slack 0
  foreach iterm [$select getITerms] {
    if {![$iterm isInputSignal]} continue
    set slack [lindex [through_slacks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 0]
    if {$critical eq "" || $slack < $critical_slack} {
      set critical $iterm
      set critical_slack $slack
    }
  }

  lassign [centre [[[driver_of $sticky] getInst] getBBox]] x y
  lassign [nearest_spares $block $or_master $x $y 2] critical_gate main_gate
  set nand_gate [lindex [nearest_spares $block $nand_master $x $y 1] 0]

  lappend plan [dict create lane $lane select $select sticky $sticky \
    select_before [through_slacks $select] \
    round_complement $round_complement lsb_complement $lsb_complement \
    critical $critical critical_slack $critical_slack \
    main_gate $main_gate critical_gate $critical_gate nand_gate $nand_gate]
  puts [format "A1: %s critical load %s/%s at %.1f ps, gates %s %s %s" $lane \
    [[$critical getInst] getName] [[$critical getMTerm] getName] $critical_slack \
    [$main_gate getName] [$critical_gate getName] [$nand_gate getName]]
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

global_route -start_incremental

# Spares, tie nets and kept nets are dont_touch, which the database obeys on
# connect, so the flag is lifted for each edit and set again after it
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held [list [$iterm getInst] $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set flags [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held flag $flags {
    $object setDoNotTouch $flag
  }
  foreach object [list $old $net] {
    if {$object ne "NULL"} {
      dict set ::touched [$object getName] $object
    }
  }
}

proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "$name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# The select keeps its name and its other loads, and the main gate becomes
# its driver. The old driver moves to a new net named after the register.
set touched [dict create]
foreach entry $plan {
  dict with entry {
    set guard_copy    [new_net $block $lane.round_up_3]
    set round_or_lsb  [new_net $block $lane.round_or_lsb]
    set critical_copy [new_net $block $lane.round_up_fast]

    reconnect [driver_of $select] $guard_copy

    reconnect [$nand_gate findITerm A] $round_complement
    reconnect [$nand_gate findITerm B] $lsb_complement
    reconnect [$nand_gate findITerm Y] $round_or_lsb

    foreach {gate output} [list $main_gate $select $critical_gate $critical_copy] {
      reconnect [$gate findITerm A1] $sticky
      reconnect [$gate findITerm A2] $round_or_lsb
      reconnect [$gate findITerm B]  $guard_copy
      reconnect [$gate findITerm Y]  $output
    }

    reconnect $critical $critical_copy
  }
}

# ----------------------------------------------------------------------------
# Unchanged cells and connections
# ----------------------------------------------------------------------------

# Cell layers and M1 stay as taped out, so any change of master, site,
# orientation or status stops the run here
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    puts "changed cell: $name"
    incr cell_changes
  }
}
set cells_after [llength [$block getInsts]]
if {$cell_changes > 0 || $cells_after != [dict size $cells_before]} {
  error "$cell_changes cells changed, [dict size $cells_before] before and $cells_after after"
}

set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
foreach name $changed_nets {
  if {![dict exists $touched $name]} {
    error "net $name changed outside the plan"
  }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires. The tie nets lose theirs
# too, since a stub left on a freed pin would short it to its new net.
dict for {name net} $touched {
  puts "A1: routed again $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "A1: [expr {3 * [llength $plan]}] spare cells connected, [dict size $touched] nets routed again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

file delete -force $report.drc.rpt
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
set input [open $report.drc.rpt]
foreach line [split [read $input] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr router_violations
  }
}
close $input

set open_nets 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "unrouted net: $name"
    incr open_nets
  }
}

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

extract_parasitics -ext_model_file $rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

set out [open $report.txt w]
puts $out [format "%-32s %d" spare_cells [expr {3 * [llength $plan]}]]
puts $out [format "%-32s %d" rerouted_nets [dict size $touched]]
puts $out [format "%-32s %d" changed_cells $cell_changes]
puts $out [format "%-32s %d" router_violations $router_violations]
puts $out [format "%-32s %d" open_nets $open_nets]
foreach {key value} $before {
  puts $out [format "%-32s %.1f" before_$key $value]
}
foreach {key value} [slack_figures] {
  puts $out [format "%-32s %.1f" $key $value]
}

# Rounding select per lane, worst setup at SS and hold at FF
foreach entry $plan {
  dict with entry {
    puts $out ""
    puts $out [format "%-32s %s" lane [string map {\\ {}} $lane]]
    puts $out [format "%-32s %s/%s" critical_load [[$critical getInst] getName] [[$critical getMTerm] getName]]
    puts $out [format "%-32s %8.1f %8.1f" before_select {*}$select_before]
    foreach gate [list $main_gate $critical_gate $nand_gate] {
      set name [$gate getName]
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        puts $out [format "%-32s %8.1f %8.1f  %s" $name/$pin {*}[through_slacks [get_pins $name/$pin]] \
          [[$iterm getNet] getName]]
      }
    }
  }
}
close $out

file delete -force $report.paths.txt $report.hold.txt
foreach entry $plan {
  foreach key {main_gate critical_gate} {
    set name [[dict get $entry $key] getName]
    report_checks -through [get_pins $name/Y] -path_delay max -scenes slow -fields {slew cap fanout} \
      -digits 1 >> $report.paths.txt
    report_checks -through [get_pins $name/Y] -path_delay min -scenes fast -digits 1 >> $report.hold.txt
  }
}
puts [read [open $report.txt]]

if {$router_violations > 0 || $open_nets > 0} {
  error "$router_violations router violations, $open_nets open nets"
}
foreach {key value} [slack_figures] {
  if {![string match *tns* $key] && $value < 0} {
    error "$key is $value ps after the change"
  }
}
