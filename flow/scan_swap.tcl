# ============================================================================
# scan_swap.tcl
# Swap of plain flops for scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# give QN as the inverse of the captured bit, so the logic is unchanged with
# SE low. The synchronizer stages (DFFASRHQN) keep their asynchronous reset,
# which no scan flop has, and stay out of the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc swap_to_scan_flop {inst scan_master} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set orient   [$inst getOrient]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $::scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  return $flop
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  lappend scan_flops [swap_to_scan_flop $inst $scan_master]
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# Until the chains are stitched after a first placement, each SI takes the
# flop's own D, so capture is the same in both modes
foreach flop $scan_flops {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    error "[$flop getName] has no D net"
  }
  [$flop findITerm SI] connect $data
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  error "$plain_flops plain flops left after the swap"
}
puts "scan flops: [llength $scan_flops]"
