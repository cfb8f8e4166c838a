# ============================================================================
# macros.tcl
# SRAM and partition placement by query
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Macro rows stand on a multiple of 2.16 um, the least common multiple of the
# row height and the 0.048 um M4 pitch, because the SRAM pins sit on M4 and a
# macro half a track off leaves the router no access point on any pin.
set macro_row_step 2.16

lassign $::env(MACRO_HALO) halo_x halo_y
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] \
               [expr {[$master getHeight] / double($::dbu)}]]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# SRAM bands
# ----------------------------------------------------------------------------

# Each band spreads its columns evenly over the core width. A macro takes the
# east end of its column slot, so the slot's west part is its register
# channel. Macros of one column stack from the band's edge inwards. Names
# are matched without the escapes of their hierarchical brackets.
set placed {}
if {[info exists ::env(MACRO_BANDS)]} {
  foreach {edge columns} $::env(MACRO_BANDS) {
    set slot [expr {($core_x1 - $core_x0) / [llength $columns]}]

    for {set column 0} {$column < [llength $columns]} {incr column} {
      set pattern [lindex $columns $column]
      set members {}
      foreach inst $macros {
        if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
          lappend members [$inst getName]
        }
      }
      if {[llength $members] == 0} {
        error "macro column '$pattern' matches no macro"
      }

      set y_edge [expr {$edge eq "south" ? $core_y0 + $halo_y : $core_y1 - $halo_y}]
      foreach name [lsort -dictionary $members] {
        set inst [$block findInst $name]
        lassign [macro_size $inst] width height
        set x [snap [expr {$core_x0 + ($column + 1) * $slot - $halo_x - $width}] $site_width]
        if {$edge eq "south"} {
          set y [expr {ceil(($y_edge - 1e-6) / $macro_row_step) * $macro_row_step}]
          set y_edge [expr {$y + $height + 2 * $halo_y}]
        } else {
          set y [snap [expr {$y_edge - $height}] $macro_row_step]
          set y_edge [expr {$y - 2 * $halo_y}]
        }
        fix_macro $inst $x $y $::env(MACRO_ORIENTATION)
        lappend placed $name
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Blocks at fixed places
# ----------------------------------------------------------------------------

# Entries give master, index taken from the instance name's last digits,
# orientation and lower-left corner
if {[info exists ::env(MACRO_PLACES)]} {
  foreach entry $::env(MACRO_PLACES) {
    lassign $entry master_name index orientation x y
    set found 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {![regexp {(\d+)$} [$inst getName] -> number]} {
        set number 0
      }
      if {$number != $index} continue
      fix_macro $inst $x $y $orientation
      lappend placed [$inst getName]
      incr found
    }
    if {$found != 1} {
      error "$master_name $index matches $found instances"
    }
  }
}

# ----------------------------------------------------------------------------
# Every macro placed once
# ----------------------------------------------------------------------------

foreach inst $macros {
  set name [$inst getName]
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} {
    error "macro $name was placed $count times"
  }
  set box [$inst getBBox]
  puts [format "macro %-60s %-5s %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
