# ============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Own chains of each level by clock. Chains 0 to 19 of the top pass through
# the partitions, whose scan_in pins the RTL wires to the top's ports.
set chain_plan [dict create \
  wgu_tile  {clk {0 1 2 3}} \
  wgu_store {clk {0 1 2 3}} \
  wgu_top   {clk {20 21 22} reg_clk {23}}]
if {![dict exists $chain_plan $level]} {
  error "no scan chain plan for $level"
}
set own_chains [dict get $chain_plan $level]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Driver of a net: an instance's output pin or an input port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The port that a net is driven from, through buffers, inverters and clock
# gates, or "" where the path starts elsewhere. An odd number of inverters
# marks the port with a leading "!".
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [expr {$inverted ? "!" : ""}][$object getName]
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_port {name index} {
  set bterm [$::block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "clock gate [$inst getName] has SE off scan_en"
  }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Synchronizer stages are DFFASRHQN and stay out of every chain, and so do
# spare flops, which join no chain until an ECO takes them
set spare_pattern [expr {[info exists ::env(SPARE_PREFIX)] ? "$::env(SPARE_PREFIX)*" : ""}]
set flops_by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  if {![dict exists $own_chains $clock]} {
    error "scan flop [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend flops_by_clock $clock $inst
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops have no clock port, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Order and split
# ----------------------------------------------------------------------------

# Each chain first takes the free flop nearest its scan_in pin as its head
# and the one nearest its scan_out pin as its tail. The ports' budget then
# holds only a short wire, and the long hop to the chain's body falls between
# two flops, which have the whole cycle. The other flops of the clock are
# ordered along a Hilbert curve over the core and cut into bodies of equal
# length, so each body covers a compact region. Serpentine rows gave the top
# about 40% more wire and twice the hops over 20 um, because its flops lie
# scattered between the partitions.
proc take_nearest {flops_name point} {
  upvar 1 $flops_name flops
  set best 0
  set best_distance ""
  set index 0
  foreach inst $flops {
    set here [distance $point [inst_center $inst]]
    if {$best_distance eq "" || $here < $best_distance} {
      set best $index
      set best_distance $here
    }
    incr index
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

# Curve position of a point on a grid of 2^order by 2^order cells
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Cells of about 0.5 um at the top and 0.15 um in a partition
set core  [$block getCoreArea]
set order 10
set cell  [expr {double(max([$core dx], [$core dy])) / (1 << $order)}]
set chains [dict create]
dict for {clock numbers} $own_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set free [dict get $flops_by_clock $clock]
  if {[llength $free] < 3 * [llength $numbers]} {
    error "too few scan flops on $clock for [llength $numbers] chains"
  }
  set ends [dict create]
  foreach number $numbers {
    set in_pin  [port_center [scan_port scan_in $number]]
    set out_pin [port_center [scan_port scan_out $number]]
    dict set ends $number [list [take_nearest free $in_pin] [take_nearest free $out_pin]]
  }

  set keyed {}
  foreach inst $free {
    lassign [inst_center $inst] x y
    set column [expr {max(0, min(int(($x - [$core xMin]) / $cell), (1 << $order) - 1))}]
    set row    [expr {max(0, min(int(($y - [$core yMin]) / $cell), (1 << $order) - 1))}]
    lappend keyed [list [hilbert_index $column $row $order] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  set count [llength $numbers]
  set total [llength $ordered]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count}]
    set body [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # The body runs in the direction that keeps its two hops short
    set number [lindex $numbers $piece]
    lassign [dict get $ends $number] head tail
    set head_point [inst_center $head]
    set tail_point [inst_center $tail]
    set first [inst_center [lindex $body 0]]
    set last  [inst_center [lindex $body end]]
    if {[distance $head_point $last] + [distance $first $tail_point] <
        [distance $head_point $first] + [distance $last $tail_point]} {
      set body [lreverse $body]
    }
    dict set chains $number [list $clock [concat [list $head] $body [list $tail]]]
  }
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# A partition's scan_in pin names the top chain that passes through it. Its
# scan_out pin then drives that chain's port.
set through [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  for {set pin 0} {[set in_iterm [$inst findITerm "scan_in\[$pin\]"]] ne "NULL"} {incr pin} {
    set port [source_port [$in_iterm getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> number]} {
      error "[$inst getName]/scan_in\[$pin\] is not driven from a scan_in port"
    }
    if {[dict exists $chains $number] || [dict exists $through $number]} {
      error "chain $number is stitched twice"
    }
    set out_iterm [$inst findITerm "scan_out\[$pin\]"]
    set net [$out_iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_through_${number}"]
      $out_iterm connect $net
    }
    dict set through $number [list $inst $pin $net]
  }
}

set port_count 0
while {[$block findBTerm "scan_out\[$port_count\]"] ne "NULL"} {
  incr port_count
}
for {set number 0} {$number < $port_count} {incr number} {
  if {![dict exists $chains $number] && ![dict exists $through $number]} {
    error "scan_out\[$number\] has no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL ties every scan_out low, and synthesis may have put a port buffer
# behind the tie. The chain's last net takes the place of the tie net at the
# buffer's input, or a new buffer replaces the tie.
set ties {}
proc drive_scan_out {number net} {
  set bterm [scan_port scan_out $number]
  set port_net [$bterm getNet]
  set sink ""
  set hop_net $port_net
  while 1 {
    set driver [net_driver $hop_net]
    if {$driver eq "" || [lindex $driver 0] ne "pin"} {
      error "scan_out\[$number\] is not driven from a tie cell"
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      lappend ::ties $inst
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan_out\[$number\] is driven by $master, not from a tie cell"
    }
    set sink [$inst findITerm A]
    set hop_net [$sink getNet]
  }

  if {$sink ne ""} {
    $sink disconnect
    $sink connect $net
    return
  }
  [lindex $driver 1] disconnect
  set buffer [odb::dbInst_create $::block $::buffer_master "scan_out_${number}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set source [lindex [$net getITerms] 0]
  if {$source ne ""} {
    $buffer setLocation {*}[[$source getInst] getLocation]
  } else {
    $buffer setLocation {*}[port_center $bterm]
  }
  $buffer setPlacementStatus PLACED
}

proc flop_output {inst number position} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_${number}_$position"]
    $iterm connect $net
  }
  return $net
}

dict for {number chain} $chains {
  lassign $chain clock flops
  set net [[scan_port scan_in $number] getNet]
  set position 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [flop_output $inst $number $position]
    incr position
  }
  drive_scan_out $number $net
}

dict for {number link} $through {
  drive_scan_out $number [lindex $link 2]
}

# Ties left without a load go
foreach inst [lsort -unique $ties] {
  set net [[$inst findITerm [expr {[$inst findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

# Every SDFH gives QN, so a chain of N flops shows its scan_in bit at scan_out
# after N cycles, inverted where N is odd
set description [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $description "level $level"
foreach number [lsort -integer [concat [dict keys $chains] [dict keys $through]]] {
  if {[dict exists $through $number]} {
    lassign [dict get $through $number] inst pin
    puts $description [format "chain %-3d through %s %s %d" $number \
      [$inst getName] [[$inst getMaster] getName] $pin]
    continue
  }
  lassign [dict get $chains $number] clock flops
  set length 0
  set previous ""
  foreach inst $flops {
    set here [inst_center $inst]
    if {$previous ne ""} {
      set length [expr {$length + [distance $previous $here]}]
    }
    set previous $here
  }
  puts $description [format "chain %-3d clock %-8s flops %-6d wire_um %.0f" $number $clock \
    [llength $flops] [expr {double($length) / $dbu}]]
  set position 0
  foreach inst $flops {
    puts $description [format "flop %-3d %-6d %s" $number $position [$inst getName]]
    incr position
  }
}
close $description

dict for {number chain} $chains {
  puts [format "scan chain %2d  %-8s %6d flops" $number [lindex $chain 0] [llength [lindex $chain 1]]]
}
dict for {number link} $through {
  puts [format "scan chain %2d  through %s" $number [[lindex $link 0] getName]]
}
