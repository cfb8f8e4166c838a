# ============================================================================
# a1_status.tcl
# A1 busy buffer load bit on spare cells
# ============================================================================

source $::env(SETTINGS)
set build_dir $::env(BUILD_DIR)
set report    $build_dir/reports/a1_status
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
foreach file $::env(PARTITION_LIB_FILES) {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_ss.lib _ff.lib} $file]
}

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

# Worst setup and hold of the paths through one pin or net, at SS and FF,
# with a dash where no path is timed
proc through_slacks {object} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $object -path_delay $delay -scenes $corner] 0]
      lappend slacks [expr {$path eq "" ? "-" : [format %.1f [expr {[$path slack] * 1e12}]]}]
    }
  }
  return $slacks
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
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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
# Connectivity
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

proc inst_centre {inst} {
  return [centre [$inst getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

set registers {}
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend spare_cells $inst
  } elseif {[[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}

# The one register whose name, without escapes, matches a pattern
proc find_register {pattern} {
  set found {}
  foreach inst $::registers {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# The registers are flops with QN alone, so the output net of each holds the
# complement of its RTL register
proc complement_of_register {pattern} {
  set inst [find_register $pattern]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] drives no QN net"
  }
  return [$iterm getNet]
}

# Port that a net comes from through buffers, inverters and clock gates, and
# whether an odd number of inverters or any clock gate lies on the way
proc source_port {net} {
  set inverted 0
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gated]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan loads reached from a net through buffers: SI pins of flops, partition
# scan inputs and scan_out ports. Functional loads are passed by.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $inst $pin]
    } elseif {[[$inst getMaster] isSequential] && $pin eq "SI"} {
      lappend loads [list flop $inst $iterm]
    } elseif {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next]
      }
    }
  }
  return $loads
}

proc single_scan_load {net where} {
  set loads [scan_loads $net]
  if {[llength $loads] != 1} {
    error "$where reaches [llength $loads] scan loads"
  }
  return [lindex $loads 0]
}

# Chains as the database connects them: number -> {through inst pin} or
# {own clock flops}
proc trace_chains {} {
  set chains [dict create]
  for {set number 0} {[set port [$::block findBTerm "scan_in\[$number\]"]] ne "NULL"} {incr number} {
    set load [single_scan_load [$port getNet] "scan_in\[$number\]"]
    set flops {}
    while {[lindex $load 0] eq "flop"} {
      set inst [lindex $load 1]
      if {[llength $flops] > 100000} {
        error "chain $number does not end"
      }
      lappend flops $inst
      set load [single_scan_load [[$inst findITerm QN] getNet] [$inst getName]]
    }
    if {[lindex $load 0] eq "block"} {
      lassign $load kind inst pin
      if {[llength $flops] > 0} {
        error "chain $number enters [$inst getName] after [llength $flops] flops"
      }
      regexp {\[(\d+)\]} $pin -> index
      set out_net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$out_net eq "NULL" || [single_scan_load $out_net "[$inst getName]/scan_out\[$index\]"] ne
          [list port "scan_out\[$number\]"]} {
        error "chain $number leaves [$inst getName] elsewhere than scan_out\[$number\]"
      }
      dict set chains $number [list through $inst $index]
      continue
    }
    if {$load ne [list port "scan_out\[$number\]"]} {
      error "chain $number ends at [lindex $load 1]"
    }
    if {[llength $flops] == 0} {
      error "chain $number holds no flop"
    }
    set clock [lindex [source_port [[[lindex $flops 0] findITerm CLK] getNet]] 0]
    dict set chains $number [list own $clock $flops]
  }
  return $chains
}

# Written as the scan stitch writes it, so the scan check reads either. A
# chain's wire length is taken from the lengths given, or else summed over
# the placed flops.
proc write_chains {chains path lengths} {
  set out [open $path w]
  puts $out "level [$::block getName]"
  dict for {number chain} $chains {
    if {[lindex $chain 0] eq "through"} {
      lassign $chain kind inst index
      puts $out [format "chain %-3d through %s %s %d" $number [$inst getName] \
        [[$inst getMaster] getName] $index]
      continue
    }
    lassign $chain kind clock flops
    if {[dict exists $lengths $number]} {
      set length [dict get $lengths $number]
    } else {
      set length 0
      set previous ""
      foreach inst $flops {
        set here [inst_centre $inst]
        if {$previous ne ""} {
          set length [expr {$length + [distance $previous $here]}]
        }
        set previous $here
      }
      set length [expr {double($length) / $::dbu}]
    }
    puts $out [format "chain %-3d clock %-8s flops %-6d wire_um %.0f" $number $clock \
      [llength $flops] $length]
    set position 0
    foreach inst $flops {
      puts $out [format "flop %-3d %-6d %s" $number $position [$inst getName]]
      incr position
    }
  }
  close $out
}

# The description beside the input database can be older than its
# placement, so the connections decide. Chains that it lists as connected
# keep its wire lengths, which the stitch measured.
set chains_before [trace_chains]
set description [file join [file dirname $::env(INPUT_DB)] scan_chains.txt]
set listed [dict create]
set listed_lengths [dict create]
if {[file exists $description]} {
  set input [open $description]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^flop\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> number position name]} {
      dict lappend listed $number $name
    } elseif {[regexp {^chain\s+(\d+)\s+clock\s+\S+\s+flops\s+\d+\s+wire_um\s+(\S+)$} $line -> number length]} {
      dict set listed_lengths $number $length
    }
  }
  close $input
}
set kept_lengths [dict create]
set differing 0
dict for {number chain} $chains_before {
  if {[lindex $chain 0] ne "own"} continue
  set names [lmap inst [lindex $chain 2] {$inst getName}]
  if {[dict exists $listed $number] && [dict get $listed $number] eq $names &&
      [dict exists $listed_lengths $number]} {
    dict set kept_lengths $number [dict get $listed_lengths $number]
  } else {
    incr differing
  }
}
puts "A1: $differing chains differ from $description or are missing there, the connections are used"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input hangs on its set's tie net and its
# output is open
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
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

# The free spare of one kind nearest to a point
set taken {}
proc nearest_spare {kind point} {
  set master [$::db findMaster [lsearch -inline $::env(SPARE_CELLS) $kind*]]
  if {$master eq "NULL"} {
    error "no $kind among the spare cells"
  }
  set best ""
  foreach inst $::spare_cells {
    if {[$inst getMaster] ne $master} continue
    if {[$inst getName] in $::taken || ![free_spare $inst]} continue
    set here [distance [inst_centre $inst] $point]
    if {$best eq "" || $here < $best_distance ||
        ($here == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no free $kind spare"
  }
  lappend ::taken [$best getName]
  return $best
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

# Set term, kept in A0 under its own name
set set_nets {}
foreach net [$block getNets] {
  foreach pattern $::env(ECO_NETS) {
    if {[string match $pattern [plain_name $net]]} {
      lappend set_nets $net
    }
  }
}
if {[llength $set_nets] != 1} {
  error "[llength $set_nets] nets match $::env(ECO_NETS)"
}
set set_term [lindex $set_nets 0]
set set_driver [driver_of $set_term]
if {$set_driver eq "NULL"} {
  error "[$set_term getName] has no driver"
}

# Clear term and crossing controls, as complements from the registers. The
# PASS_CYCLES select is 3, so any select bit at 0 picks the status word.
set status_write_n [complement_of_register {u_register_crossing.status_write$*}]
set write_bit_n    [complement_of_register {u_register_crossing.write_word_q\[5\]$*}]
set sample_n       [complement_of_register {u_register_crossing.sample_q$*}]
set select_0_n     [complement_of_register {u_register_crossing.select_q\[0\]$*}]
set select_1_n     [complement_of_register {u_register_crossing.select_q\[1\]$*}]

# The crossing flop of bit 5 samples a constant 0 for the status word in A0.
# Its D logic stays and the new term is ORed in after it.
set crossing_flop [find_register {u_register_crossing.return_word_q\[5\]$*}]
set crossing_next [[$crossing_flop findITerm D] getNet]
set crossing_point [inst_centre $crossing_flop]

# ----------------------------------------------------------------------------
# Spares of the change
# ----------------------------------------------------------------------------

# Registers of the status word, as the spare placement found them for its
# status cluster
set status_registers {}
foreach target $::env(SPARE_TARGETS) {
  lassign $target target_name net_patterns inst_patterns
  if {$target_name ne "status"} continue
  foreach inst $registers {
    foreach pattern $inst_patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend status_registers $inst
        break
      }
    }
  }
}
if {[llength $status_registers] == 0} {
  error "no status registers found"
}
set xs [lmap inst $status_registers {lindex [inst_centre $inst] 0}]
set ys [lmap inst $status_registers {lindex [inst_centre $inst] 1}]
set status_point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# The flop and its next-state gates stand beside the set term in the south
# strip, and the clear and read gates beside the status register and the
# crossing flop in the west column. The term comes late in a cycle of the
# decoder's clock, which runs about 100 ps behind the west column's, so a
# flop beside the status register missed setup at SS by 174 ps. The flop
# therefore sends the bit west and takes the clear from there.
set set_point   [inst_centre [$set_driver getInst]]
set bit_flop    [nearest_spare SDFH $set_point]
set bit_point   [inst_centre $bit_flop]
set hold_gate   [nearest_spare NOR2 $bit_point]
set next_gate   [nearest_spare OA21 $bit_point]
set bit_driver  [nearest_spare BUF $bit_point]
set clear_gate  [nearest_spare NOR2 $status_point]
set clear_driver [nearest_spare BUF [inst_centre $clear_gate]]
set bit_gate    [nearest_spare INV $crossing_point]
set sample_gate [nearest_spare INV $crossing_point]
set status_gate [nearest_spare OA21 $crossing_point]
set merge_gate  [nearest_spare AO21 $crossing_point]

# Repeaters, each the free buffer within reach of the last one that lies
# nearest to the far end. Alone over the 380 um from the strip to the
# column a BUFx2 gave 760 ps of slew at SS, over the Liberty limit of
# 320 ps. With a reach of 200 um one hop was routed over 216 um and gave
# 370 ps, so the reach is 150 um. Both paths had over 140 ps of setup
# slack to pay for the extra stage.
set repeater_reach [expr {150 * $dbu}]
proc repeaters {from to} {
  set master [$::db findMaster [lsearch -inline $::env(SPARE_CELLS) BUF*]]
  set chain {}
  set here $from
  while {[distance $here $to] > $::repeater_reach} {
    set best ""
    foreach inst $::spare_cells {
      if {[$inst getMaster] ne $master} continue
      if {[$inst getName] in $::taken || ![free_spare $inst]} continue
      set point [inst_centre $inst]
      if {[distance $here $point] > $::repeater_reach} continue
      set left [distance $point $to]
      if {$best eq "" || $left < $best_left} {
        set best $inst
        set best_left $left
      }
    }
    if {$best eq "" || $best_left >= [distance $here $to]} {
      error "no free buffer within reach at [microns [lindex $here 0]] [microns [lindex $here 1]] um"
    }
    lappend ::taken [$best getName]
    lappend chain $best
    set here [inst_centre $best]
  }
  return $chain
}
set bit_repeaters   [repeaters [inst_centre $bit_driver] $crossing_point]
set clear_repeaters [repeaters [inst_centre $clear_driver] $bit_point]

# Core reset, active low, from the net of its buffer tree nearest to the
# next-state gate. The synchronizer's QN carries the complement.
proc reset_candidates {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set flip $inverted
    } elseif {[is_inverter $inst]} {
      set flip [expr {!$inverted}]
    } else {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[reset_candidates $next $flip]
    }
  }
  return $found
}

set reset_sync [find_register {u_core_reset.stage2$*}]
set reset_point [inst_centre $next_gate]
set reset_net ""
foreach candidate [reset_candidates [[$reset_sync findITerm QN] getNet] 1] {
  lassign $candidate net inverted
  if {$inverted} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] valid x y
    set here [distance [list $x $y] $reset_point]
    if {$reset_net eq "" || $here < $reset_distance} {
      set reset_net $net
      set reset_distance $here
    }
  }
}
if {$reset_net eq ""} {
  error "no active-low copy of the core reset"
}

# Scan and clock: the link between two neighbouring flops of a chain that
# hang on one ungated leaf of the core clock, and that the new flop
# lengthens least. The new flop takes its clock from that leaf, because a
# scan hop between two leaves sees their skew. Between two leaves of the
# regrouped chains, the hop into the flop after it missed hold at FF by
# 12.5 ps (run 162). The flop takes its scan enable from the flop after it.
set clock_port clk
set clock_net ""
set link ""
set checked [dict create]
dict for {number chain} $chains_before {
  lassign $chain kind clock flops
  if {$kind ne "own" || $clock ne $clock_port} continue
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous_flop [lindex $flops $index-1]
    set next_flop     [lindex $flops $index]
    set leaf [[$next_flop findITerm CLK] getNet]
    if {$leaf eq "NULL" || [[$previous_flop findITerm CLK] getNet] ne $leaf} continue
    set name [$leaf getName]
    if {![dict exists $checked $name]} {
      lassign [source_port $leaf] port inverted gated
      dict set checked $name [expr {$port eq $clock_port && !$inverted && !$gated && [driver_of $leaf] ne "NULL"}]
    }
    if {![dict get $checked $name]} continue
    set previous [inst_centre $previous_flop]
    set next     [inst_centre $next_flop]
    set detour [expr {[distance $previous $bit_point] + [distance $bit_point $next] - [distance $previous $next]}]
    if {$link eq "" || $detour < $link_detour} {
      set link [list $number $index]
      set link_detour $detour
      set clock_net $leaf
    }
  }
}
if {$link eq ""} {
  error "no scan hop within one ungated leaf of $clock_port"
}
lassign $link chain_number chain_index
set chain_flops [lindex [dict get $chains_before $chain_number] 2]
set scan_before [lindex $chain_flops $chain_index-1]
set scan_after  [lindex $chain_flops $chain_index]
set scan_input  [$scan_after findITerm SI]
set scan_link   [$scan_input getNet]
set scan_enable [[$scan_after findITerm SE] getNet]
lassign [source_port $scan_enable] port inverted
if {$port ne "scan_en" || $inverted} {
  error "[$scan_after getName]/SE does not follow scan_en"
}

# Each spare with the point that it was chosen by: the term's driver, the
# status registers, the crossing flop, or the cell before it in its row
set spares {}
set chosen_by {}
foreach {inst point} [list $bit_flop $set_point $hold_gate $bit_point $next_gate $bit_point \
                        $bit_driver $bit_point $bit_gate $crossing_point $clear_gate $status_point \
                        $clear_driver [inst_centre $clear_gate] $sample_gate $crossing_point \
                        $status_gate $crossing_point $merge_gate $crossing_point] {
  lappend spares $inst
  lappend chosen_by $point
}
foreach row [list [concat $bit_driver $bit_repeaters] [concat $clear_driver $clear_repeaters]] {
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend spares [lindex $row $index]
    lappend chosen_by [inst_centre [lindex $row $index-1]]
  }
}
foreach inst $spares point $chosen_by {
  puts [format "A1: spare %-32s at %6s %6s um, %5s um from its point" [$inst getName] \
    [microns [lindex [inst_centre $inst] 0]] [microns [lindex [inst_centre $inst] 1]] \
    [microns [distance [inst_centre $inst] $point]]]
}
puts "A1: set term [$set_term getName], reset [$reset_net getName], clock [$clock_net getName]"
puts "A1: scan chain $chain_number between [$scan_before getName] and [$scan_after getName]"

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

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "$name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# A driver and its repeaters in a row, each on a net of its own. The last
# net is returned for the far loads.
proc drive_chain {driver repeaters stem net} {
  set index 0
  foreach inst [concat [list $driver] $repeaters] {
    reconnect [$inst findITerm A] $net
    set net [new_net ${stem}_$index]
    reconnect [$inst findITerm Y] $net
    incr index
  }
  return $net
}

# The flop holds the bit as every register of the level does, with its
# complement on QN:
#   clear     = status_write AND write_word[5]
#   next      = (set OR (bit AND NOT clear)) AND reset_n
#   status    = sample AND select is not PASS_CYCLES
#   crossing  = (bit AND status) OR A0 next state
# The complement goes west, and an inverter beside the crossing flop gives
# the bit, so that the late end of the row sees one short wire.
set touched [dict create]
set bit_n          [new_net u_control.busy_load_bit_n]
set bit            [new_net u_control.busy_load_bit]
set hold           [new_net u_control.busy_load_hold]
set next_state     [new_net u_control.busy_load_next]
set clear          [new_net u_control.clear_busy_load]
set sample         [new_net u_register_crossing.return_sample]
set status_read    [new_net u_register_crossing.return_status]
set crossing_input [new_net u_register_crossing.return_next_5]

reconnect [$bit_flop findITerm D]   $next_state
reconnect [$bit_flop findITerm CLK] $clock_net
reconnect [$bit_flop findITerm SE]  $scan_enable
reconnect [$bit_flop findITerm SI]  $scan_link
reconnect [$bit_flop findITerm QN]  $bit_n
reconnect $scan_input $bit_n

reconnect [$clear_gate findITerm A] $status_write_n
reconnect [$clear_gate findITerm B] $write_bit_n
reconnect [$clear_gate findITerm Y] $clear
set clear_far [drive_chain $clear_driver $clear_repeaters u_control.clear_busy_load $clear]

reconnect [$hold_gate findITerm A] $bit_n
reconnect [$hold_gate findITerm B] $clear_far
reconnect [$hold_gate findITerm Y] $hold

reconnect [$next_gate findITerm A1] $set_term
reconnect [$next_gate findITerm A2] $hold
reconnect [$next_gate findITerm B]  $reset_net
reconnect [$next_gate findITerm Y]  $next_state

set bit_far [drive_chain $bit_driver $bit_repeaters u_control.busy_load_bit_n $bit_n]
reconnect [$bit_gate findITerm A] $bit_far
reconnect [$bit_gate findITerm Y] $bit

reconnect [$sample_gate findITerm A] $sample_n
reconnect [$sample_gate findITerm Y] $sample

reconnect [$status_gate findITerm A1] $select_0_n
reconnect [$status_gate findITerm A2] $select_1_n
reconnect [$status_gate findITerm B]  $sample
reconnect [$status_gate findITerm Y]  $status_read

reconnect [$merge_gate findITerm A1] $bit
reconnect [$merge_gate findITerm A2] $status_read
reconnect [$merge_gate findITerm B]  $crossing_next
reconnect [$merge_gate findITerm Y]  $crossing_input
reconnect [$crossing_flop findITerm D] $crossing_input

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

# Every net whose pins changed loses its wires, the clock leaf and the tie
# nets too, since a stub left on a freed pin would short it to its new net
dict for {name net} $touched {
  puts "A1: routed again $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "A1: [llength $spares] spare cells connected, [dict size $touched] nets routed again"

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
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "unrouted net: $name"
    incr open_nets
  }
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches. The fill of
# the A0 database stays in place, so the DEF is the one that the GDS is
# merged from.
write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog $stem.v

# ----------------------------------------------------------------------------
# Scan chain description
# ----------------------------------------------------------------------------

set chains_after [trace_chains]
set chain_after [lindex [dict get $chains_after $chain_number] 2]
if {[llength $chain_after] != [llength $chain_flops] + 1 || [lindex $chain_after $chain_index] ne $bit_flop} {
  error "chain $chain_number does not pass the new flop after [$scan_before getName]"
}
dict for {number chain} $chains_before {
  if {$number != $chain_number && [dict get $chains_after $number] ne $chain} {
    error "chain $number changed"
  }
}

# The A1 description goes beside the A1 database. Where the input's copy
# of the A0 one lies there too, it is replaced, having been read above.
set chains_file [file join [file dirname $::env(OUTPUT_DB)] scan_chains.txt]
if {[dict exists $kept_lengths $chain_number]} {
  dict set kept_lengths $chain_number [expr {[dict get $kept_lengths $chain_number] + double($link_detour) / $dbu}]
}
write_chains $chains_after $chains_file $kept_lengths

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

set out [open $report.txt w]
puts $out [format "%-36s %d" spare_cells [llength $spares]]
puts $out [format "%-36s %d" rerouted_nets [dict size $touched]]
puts $out [format "%-36s %d" changed_cells $cell_changes]
puts $out [format "%-36s %d" router_violations $router_violations]
puts $out [format "%-36s %d" open_nets $open_nets]
puts $out [format "%-36s %d %s" scan_chain $chain_number [$scan_before getName]]
puts $out [format "%-36s %s" clock_leaf [$clock_net getName]]
puts $out [format "%-36s %s" reset_net [$reset_net getName]]
foreach {key value} $before {
  puts $out [format "%-36s %.1f" before_$key $value]
}
foreach {key value} [slack_figures] {
  puts $out [format "%-36s %.1f" $key $value]
}

# Spares with their distance from the point that they were chosen by
puts $out ""
foreach inst $spares point $chosen_by {
  puts $out [format "%-36s %-24s %6s %6s %6s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [inst_centre $inst] 0]] [microns [lindex [inst_centre $inst] 1]] \
    [microns [distance [inst_centre $inst] $point]]]
}

# Nets routed again, with their routed length
puts $out ""
dict for {name net} $touched {
  set wire [$net getWire]
  puts $out [format "%-44s %8s um" $name [expr {$wire eq "NULL" ? "-" : [microns [$wire getLength]]}]]
}

# Worst setup and hold through each pin of the change, at SS then FF
puts $out ""
puts $out [format "%-36s %8s %8s %8s %8s" pin setup_ss hold_ss setup_ff hold_ff]
foreach inst [concat $spares $crossing_flop] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    puts $out [format "%-36s %8s %8s %8s %8s  %s" $name {*}[through_slacks [get_pins $name]] \
      [[$iterm getNet] getName]]
  }
}
close $out

file delete -force $report.paths.txt $report.hold.txt
foreach pin [list [$bit_flop getName]/D [$crossing_flop getName]/D [$scan_after getName]/SI] {
  foreach corner {slow fast} {
    report_checks -to [get_pins $pin] -path_delay max -scenes $corner -fields {slew cap fanout} \
      -digits 1 >> $report.paths.txt
    report_checks -to [get_pins $pin] -path_delay min -scenes $corner -digits 1 >> $report.hold.txt
  }
}
foreach net [list $bit_far $clear_far] {
  report_checks -through [get_nets [$net getName]] -path_delay max -scenes slow -fields {slew cap fanout} \
    -digits 1 >> $report.paths.txt
  report_checks -through [get_nets [$net getName]] -path_delay min -scenes fast -digits 1 >> $report.hold.txt
}

# Limits are read with the scan enable free, as it switches in shift
unset_case_analysis [get_ports $::env(SHIFT_PORTS)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
set_case_analysis 0 [get_ports $::env(SHIFT_PORTS)]
set input [open $report.limits.txt]
set limits [read $input]
close $input
set limit_misses {}
foreach name [concat [dict keys $touched] [lmap inst $spares {$inst getName}]] {
  if {[string first $name $limits] >= 0} {
    lappend limit_misses $name
  }
}
puts [read [open $report.txt]]

if {[llength $limit_misses] > 0} {
  error "limits missed on [join $limit_misses {, }]"
}

if {$router_violations > 0 || $open_nets > 0} {
  error "$router_violations router violations, $open_nets open nets"
}
foreach {key value} [slack_figures] {
  if {![string match *tns* $key] && $value < 0} {
    error "$key is $value ps after the change"
  }
}
