# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spare_prefix $::env(SPARE_PREFIX)
set spare_reach  [expr {$::env(SPARE_REACH) * $dbu}]
set plan_reach   [expr {($::env(SPARE_REACH) - $::env(SPARE_SETTLE)) * $dbu}]
set reach_bin    [expr {int($spare_reach)}]

# ----------------------------------------------------------------------------
# Cells of a set
# ----------------------------------------------------------------------------

set db [ord::get_db]
set set_masters {}
set set_area 0.0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  lappend set_masters $master
  set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  error "tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}

# Cell area as the placement report counts it, spares included
proc level_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Placeable points
# ----------------------------------------------------------------------------

# A point every two microns along every eighth row stands for the rows that
# any cell of the level, later buffers included, can take
set row_site   [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set step       [expr {2 * $dbu / $site_width * $site_width}]

set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) / $row_height % 8 != 0} continue
  for {set x [expr {[$box xMin] + $site_width}]} {$x < [$box xMax] - 2 * $dbu} {incr x $step} {
    lappend points [list $x [$box yMin] [$row getOrient]]
  }
}
if {[llength $points] == 0} {
  error "no rows to place spare cells in"
}

# Points by square of the reach, for nearest-neighbour searches
proc bin_points {items size} {
  set bins [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend bins [expr {$x / $size}],[expr {$y / $size}] $item
  }
  return $bins
}

# Distance from x, y to the nearest item within one square, or -1
proc nearest_distance {bins size x y} {
  set best -1
  set bx [expr {$x / $size}]
  set by [expr {$y / $size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {![dict exists $bins $key]} continue
      foreach item [dict get $bins $key] {
        lassign $item ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Logic that the A1 stepping changes gets a cluster beside it, one for each
# module that the nets or instances of a target fall in. Names are matched
# without the escapes of their brackets.
set clusters {}
foreach target $::env(SPARE_TARGETS) {
  lassign $target target_name net_patterns inst_patterns
  set centres [dict create]
  foreach net [$block getNets] {
    set net_name [string map {\\ {}} [$net getName]]
    foreach pattern $net_patterns {
      if {![string match $pattern $net_name]} continue
      set module [join [lrange [split $net_name .] 0 end-1] .]
      foreach iterm [$net getITerms] {
        dict lappend centres $module [[$iterm getInst] getLocation]
      }
      break
    }
  }
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $inst_patterns {
      if {![string match $pattern $inst_name]} continue
      set module [join [lrange [split $inst_name .] 0 end-1] .]
      dict lappend centres $module [$inst getLocation]
      break
    }
  }
  if {[dict size $centres] == 0} {
    error "spare target $target_name matches nothing"
  }
  set index 0
  foreach module [lsort [dict keys $centres]] {
    set xs [lmap location [dict get $centres $module] {lindex $location 0}]
    set ys [lmap location [dict get $centres $module] {lindex $location 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend clusters [concat ${target_name}_$index [nearest_point $points $x $y]]
    puts [format "spare target %-24s %s" ${target_name}_$index $module]
    incr index
  }
}
set target_clusters [llength $clusters]

# One cluster on each square of the grid that holds rows, at the row point
# nearest the square's centre
set grid_pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, int(ceil([$core dx] / double($grid_pitch))))}]
set lines   [expr {max(1, int(ceil([$core dy] / double($grid_pitch))))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]

set squares [dict create]
foreach point $points {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
  set line   [expr {min($lines - 1, int(($y - [$core yMin]) / $pitch_y))}]
  dict lappend squares $column,$line $point
}
dict for {key square_points} $squares {
  lassign [split $key ,] column line
  set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
  set centre_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
  lappend clusters [concat grid_${column}_$line [nearest_point $square_points $centre_x $centre_y]]
}

# Rows that the grid leaves out of reach, such as channels between
# partitions, get clusters of their own
set sites [bin_points [lmap cluster $clusters {lrange $cluster 1 end}] $reach_bin]
set extra 0
foreach point $points {
  lassign $point x y
  set distance [nearest_distance $sites $reach_bin $x $y]
  if {$distance >= 0 && $distance <= $plan_reach} continue
  lappend clusters [concat reach_$extra $point]
  dict lappend sites [expr {$x / $reach_bin}],[expr {$y / $reach_bin}] $point
  incr extra
}

# ----------------------------------------------------------------------------
# Cluster size
# ----------------------------------------------------------------------------

# Sets of one cell of each kind, enough for the share and shared out with
# the target clusters first. The spares count in the area that the share is
# taken of.
set share [expr {$::env(SPARE_AREA_PCT) / 100.0}]
set total_sets [expr {int(ceil($share / (1 - $share) * [level_cell_area $block] / $set_area))}]
set sets_per_cluster [expr {max(1, $total_sets / [llength $clusters])}]
set sets_left [expr {max(0, $total_sets - $sets_per_cluster * [llength $clusters])}]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every input of a set goes to the set's own tie cell, so an ECO can free
# any pin by its net alone. Gates and ties are dont_touch. Flops are left
# free, because a dont_touch flop stops the clock tree builder. The tie cell
# and its net take different names, since a Verilog netlist reader refuses
# an instance named like a wire.
proc add_cluster {block cluster sets} {
  global set_masters tie_master spare_prefix
  lassign $cluster name x y orient

  # Fenced modules keep their rows to themselves, so a cluster inside a
  # fence joins its group
  set group "NULL"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }

  set instances {}
  for {set index 0} {$index < $sets} {incr index} {
    set stem $spare_prefix${name}_$index
    set tie [odb::dbInst_create $block $tie_master ${stem}_tie_cell]
    set net [odb::dbNet_create $block ${stem}_tie_net]
    [$tie findITerm L] connect $net
    lappend instances $tie
    foreach master $set_masters {
      set kind [lindex [split [$master getName] _] 0]
      set inst [odb::dbInst_create $block $master ${stem}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend instances $inst
    }
    $net setDoNotTouch 1
  }

  foreach inst $instances {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}

set index 0
foreach cluster $clusters {
  add_cluster $block $cluster [expr {$sets_per_cluster + ($index < $sets_left)}]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Worst distance from a cell to the nearest spare flop after legalization,
# and the cells beyond the planned reach
proc spare_reach_misses {block} {
  global spare_prefix spare_reach plan_reach reach_bin
  set flops {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[string match $spare_prefix* [$inst getName]] && [$master isSequential]} {
      lappend flops $centre
    }
    lappend cells $centre
  }
  set bins [bin_points $flops $reach_bin]
  set worst 0.0
  set misses {}
  foreach cell $cells {
    lassign $cell x y inst
    set distance [nearest_distance $bins $reach_bin $x $y]
    if {$distance < 0} {
      set distance [expr {2.0 * $spare_reach}]
      foreach flop $flops {
        lassign $flop fx fy
        set distance [expr {min($distance, hypot($fx - $x, $fy - $y))}]
      }
    }
    set worst [expr {max($worst, $distance)}]
    if {$distance > $plan_reach} {
      lappend misses $inst
    }
  }
  return [list $worst $misses]
}

# Legalization can carry a cluster several microns away in crowded rows.
# A cell beyond the planned reach gets a cluster at its own site, and the
# rows are legalized again, so that later buffers keep the margin too.
set round 0
lassign [spare_reach_misses $block] worst misses
while {[llength $misses] > 0 && $round < 3} {
  incr round
  set added {}
  foreach inst $misses {
    lassign [$inst getLocation] x y
    set distance [nearest_distance [bin_points $added $reach_bin] $reach_bin $x $y]
    if {$distance >= 0 && $distance <= $plan_reach} continue
    lappend clusters [list reach_$extra $x $y [$inst getOrient]]
    add_cluster $block [lindex $clusters end] $sets_per_cluster
    lappend added [list $x $y]
    incr extra
  }
  puts "spare reach: round $round added [llength $added] clusters for [llength $misses] cells"
  detailed_placement
  lassign [spare_reach_misses $block] worst misses
}
if {$worst > $spare_reach} {
  error "a cell lies [expr {$worst / $dbu}] um from the nearest spare flop"
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [$inst getMaster] eq $tie_master} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr spare_cells
}

set spare_report $::env(BUILD_DIR)/reports/3_place.spares.txt
set out [open $spare_report w]
puts $out [format "%-24s %d" clusters [llength $clusters]]
puts $out [format "%-24s %d" target_clusters $target_clusters]
puts $out [format "%-24s %d" sets_per_cluster $sets_per_cluster]
puts $out [format "%-24s %d" clusters_with_one_more $sets_left]
puts $out [format "%-24s %d" spare_cells $spare_cells]
puts $out [format "%-24s %.1f" spare_area_um2 $spare_area]
puts $out [format "%-24s %.2f" spare_area_pct [expr {100 * $spare_area / [level_cell_area $block]}]]
puts $out [format "%-24s %.1f" worst_reach_um [expr {$worst / $dbu}]]
close $out
puts [read [open $spare_report]]
