# ============================================================================
# scan_regroup.tcl
# Scan chain bodies regrouped by clock net after the tree
# ============================================================================

# The chains are stitched along a curve over the core before the tree
# exists, so about every other hop joined two leaves of the tree and took
# hold buffers for their skew. Each chain keeps its head and tail, and its
# body is taken leaf by leaf, the leaves in the order in which the old chain
# first reaches them. Synchronizer stages are in no chain and the tail keeps
# its place, so no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Scan inputs, block pins and ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way and the cells
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0 {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions cells
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inversions $cells]
        }
      } elseif {[string match SDFH* $name] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions $cells]
      } elseif {[regexp {^(BUF|HB|INV)} $name]} {
        set output ""
        foreach item [$inst getITerms] {
          if {[$item isOutputSignal]} {
            set output $item
          }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set step [string match INV* $name]
        lappend queue [list [$output getNet] [expr {$inversions + $step}] [concat $cells [list $inst]]]
      }
    }
  }
  return $found
}

# The clock port that a clock pin hangs from, through the tree and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach item [$net getITerms] {
      if {[$item isOutputSignal]} {
        set driver [$item getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan regroup: no clock port above [[$iterm getInst] getName]"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port. A hop must reach exactly one
# scan input without inversion, because the shift test counts one inversion
# for every flop.
set chains  [dict create]
set through [dict create]
for {set number 0} {[set in_port [$block findBTerm "scan_in\[$number\]"]] ne "NULL"} {incr number} {
  set sinks [scan_sinks [$in_port getNet]]
  if {[llength $sinks] != 1} {
    error "scan regroup: scan_in\[$number\] reaches [llength $sinks] scan inputs"
  }
  lassign [lindex $sinks 0] kind object
  if {$kind eq "block"} {
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> pin
    dict set through $number [list [$object getInst] $pin]
    continue
  }
  if {$kind ne "flop"} {
    error "scan regroup: scan_in\[$number\] reaches no flop"
  }

  set flops [list $object]
  set hop_cells {}
  while 1 {
    set sinks [scan_sinks [[[lindex $flops end] findITerm QN] getNet]]
    if {[llength $sinks] != 1} {
      error "scan regroup: [[lindex $flops end] getName] reaches [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] kind object inversions cells
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$number\]"} {
        error "scan regroup: chain $number ends at [$object getName]"
      }
      break
    }
    if {$kind ne "flop" || $inversions % 2} {
      error "scan regroup: hop after [[lindex $flops end] getName] is not a plain scan hop"
    }
    if {[llength $flops] > 100000} {
      error "scan regroup: chain $number does not end"
    }
    lappend flops $object
    lappend hop_cells {*}$cells
  }
  dict set chains $number [list [clock_port [[lindex $flops 0] findITerm CLK]] $flops $hop_cells]
}

# ----------------------------------------------------------------------------
# Regroup and stitch
# ----------------------------------------------------------------------------

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_hops {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_net [lindex $flops $index-1]] ne [clock_net [lindex $flops $index]]} {
      incr count
    }
  }
  return $count
}

set hops_before 0
set hops_after  0
set moved       0
set removed     0
dict for {number chain} $chains {
  lassign $chain clock flops hop_cells
  set old_place [dict create]
  set index 0
  foreach inst $flops {
    dict set old_place $inst $index
    incr index
  }
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [clock_net $inst] $inst
  }
  set order [concat [list [lindex $flops 0]] {*}[dict values $groups] [list [lindex $flops end]]]
  if {![string match SDFH* [[[lindex $order end] getMaster] getName]]} {
    error "scan regroup: chain $number would end on [[lindex $order end] getName]"
  }
  incr hops_before [leaf_hops $flops]
  incr hops_after  [leaf_hops $order]

  # A hop that stays keeps its wiring, and every other one goes straight
  # from QN to SI
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order $index-1]
    set current  [lindex $order $index]
    if {[dict get $old_place $current] == [dict get $old_place $previous] + 1} continue
    set scan_input [$current findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    incr moved
  }

  # Buffers and inverters of old hops that now drive nothing go
  set pending $hop_cells
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[$block findInst [$inst getName]] eq "NULL"} continue
    set output ""
    set input ""
    foreach item [$inst getITerms] {
      if {[$item isOutputSignal]} {
        set output $item
      } elseif {[$item isInputSignal]} {
        set input $item
      }
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    set feeding [$input getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    foreach item [$feeding getITerms] {
      if {[$item isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$item getInst] getMaster] getName]]} {
        lappend pending [$item getInst]
      }
    }
  }
  dict set chains $number [list $clock $order]
}
puts "scan regroup: [dict size $chains] chains, $moved scan inputs moved, $removed hop cells removed,\
  hops between clock nets $hops_before before and $hops_after after"

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

# The description of the placement stage is written again in its own form,
# so that the shift test and the metal-only changes follow the new order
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
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                                + abs([lindex $here 1] - [lindex $previous 1])}]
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
