# ============================================================================
# pins.tcl
# Pin placement of the three levels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer   $::env(PIN_LAYER_VERTICAL)

# Pins sit on the layer's tracks, which start 12 nm from the die origin on
# both M4 and M5
set track_offset 0.012
set track_pitch  0.048

# Bits of a port from bit 0 upwards, or the scalar port itself
proc port_bits {name {first ""} {last ""}} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      if {$first ne "" && ($index < $first || $index > $last)} continue
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {value} {
  set step [expr {round(($value - $::track_offset) / $::track_pitch)}]
  return [expr {$::track_offset + $step * $::track_pitch}]
}

# Places pins in order along an edge, from position start in steps of step
# (negative steps run west or south)
proc place_pin_row {names edge start step} {
  set position $start
  foreach name $names {
    set along [on_track $position]
    switch $edge {
      north { set layer $::vertical_layer;   set location [list $along $::die_y1] }
      south { set layer $::vertical_layer;   set location [list $along $::die_y0] }
      east  { set layer $::horizontal_layer; set location [list $::die_x1 $along] }
      west  { set layer $::horizontal_layer; set location [list $::die_x0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Spreads pins evenly between two positions along an edge
proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  if {abs($step) < 2 * $::track_pitch && $count > 1} {
    error "[llength $names] pins do not fit on $edge between $from and $to"
  }
  place_pin_row $names $edge $from $step
}

# Lane ports of a tile, in order from the north end of its east edge
proc tile_lane_ports {lanes {lane_map ""}} {
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set port_lane [expr {$lane_map eq "" ? $lane : [lindex $lane_map $lane]}]
    lappend names {*}[port_bits col_req_valid $port_lane $port_lane]
    lappend names {*}[port_bits col_req_addr [expr {12 * $port_lane}] [expr {12 * $port_lane + 11}]]
    lappend names {*}[port_bits col_req_credit $port_lane $port_lane]
    lappend names {*}[port_bits col_rsp_valid $port_lane $port_lane]
    lappend names {*}[port_bits col_rsp_data [expr {128 * $port_lane}] [expr {128 * $port_lane + 127}]]
  }
  return $names
}

switch $::env(DESIGN_NAME) {

  # --------------------------------------------------------------------------
  # Tile
  # --------------------------------------------------------------------------

  wgu_tile {
    set lane_top   $::env(LANE_PORT_TOP)
    set lane_pitch $::env(LANE_PORT_PITCH)
    set lanes [llength [port_bits col_req_valid]]
    place_pin_row [tile_lane_ports $lanes] east $lane_top [expr {-$lane_pitch}]

    set north {}
    foreach port {
      scan_in scan_en test_mode rst_n
      cfg_start cfg_row_buffer cfg_col_buffer cfg_drain_start cfg_drain_count
      cfg_drain_clear cfg_clear_start cfg_row_limit cfg_row_extra
      load_valid load_target load_lane load_addr
    } {
      lappend north {*}[port_bits $port]
    }
    lappend north {*}[port_bits load_data 0 63]
    lappend north clk
    lappend north {*}[port_bits load_data 64 127]
    foreach port {
      load_credit drain_valid drain_data drain_credit
      stat_pass_end stat_clear_end stat_overflow stat_invalid stat_inexact stat_clamp
      scan_out
    } {
      lappend north {*}[port_bits $port]
    }
    spread_pins $north north [expr {$die_x0 + 4}] [expr {$die_x1 - 4}]
  }

  # --------------------------------------------------------------------------
  # Store
  # --------------------------------------------------------------------------

  # Each tile's lane ports lie straight across the channel. Tiles 1 and 2
  # are mirrored top to bottom at the top level, so their ports count from
  # the store's north edge in the other direction.
  wgu_store {
    set lane_top   $::env(LANE_PORT_TOP)
    set lane_pitch $::env(LANE_PORT_PITCH)
    set lanes_per_tile [expr {[llength [port_bits col_req_valid]] / 4}]
    set height [expr {$die_y1 - $die_y0}]
    foreach {tile edge mirrored} {0 west 0 1 west 1 2 east 1 3 east 0} {
      set lane_map {}
      for {set lane 0} {$lane < $lanes_per_tile} {incr lane} {
        lappend lane_map [expr {$tile * $lanes_per_tile + $lane}]
      }
      set names [tile_lane_ports $lanes_per_tile $lane_map]
      if {$mirrored} {
        place_pin_row $names $edge [expr {$height - $lane_top}] $lane_pitch
      } else {
        place_pin_row $names $edge $lane_top [expr {-$lane_pitch}]
      }
    }

    set south {}
    foreach port {scan_in scan_en test_mode load_valid load_addr} {
      lappend south {*}[port_bits $port]
    }
    lappend south {*}[port_bits load_data 0 255]
    # The load handshake outputs stand beside the clock at the edge's centre:
    # their registers sit amid the write queues, and from the east end their
    # wire took 107 ps of the 194 ps budget
    lappend south clk rst_n load_credit load_idle
    lappend south {*}[port_bits load_data 256 511]
    foreach port {scan_out} {
      lappend south {*}[port_bits $port]
    }
    spread_pins $south south [expr {$die_x0 + 4}] [expr {$die_x1 - 4}]
  }

  # --------------------------------------------------------------------------
  # Top
  # --------------------------------------------------------------------------

  # South edge from west to east: groups 0 to 3 of load words 2k and 2k+1
  # followed by drain word k, the stream controls around clk, then groups
  # 4 to 7
  wgu_top {
    set south {}
    for {set group 0} {$group < 8} {incr group} {
      if {$group == 4} {
        foreach port {load_valid load_ready load_last clk drain_valid drain_ready drain_last} {
          lappend south {*}[port_bits $port]
        }
      }
      lappend south {*}[port_bits load_data [expr {64 * $group}] [expr {64 * $group + 63}]]
      lappend south {*}[port_bits drain_data [expr {32 * $group}] [expr {32 * $group + 31}]]
    }
    spread_pins $south south [expr {$die_x0 + 4}] [expr {$die_x1 - 4}]

    set west {}
    foreach port {
      scan_out scan_in test_mode scan_en rst_n
      reg_rst_n reg_clk reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata reg_irq
    } {
      lappend west {*}[port_bits $port]
    }
    spread_pins $west west [expr {$die_y0 + 30}] [expr {$die_y1 - 10}]
  }
}

# ----------------------------------------------------------------------------
# Every pin placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 9]"
}
