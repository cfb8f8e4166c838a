# ============================================================================
# floorplan.tcl
# Floorplan, macros, pins, taps, power grid and scan flops
# ============================================================================

source $::env(SETTINGS)
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Hardened partitions enter the top as their abstracts and timing views
if {[info exists ::env(PARTITION_VIEW_STAGES)]} {
  puts "partition views: $::env(PARTITION_VIEW_STAGES)"
}
if {[info exists ::env(PARTITION_LEF_FILES)]} {
  foreach file $::env(PARTITION_LEF_FILES) {
    read_lef $file
  }
}

foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $file
}
if {[info exists ::env(PARTITION_LIB_FILES)]} {
  foreach file $::env(PARTITION_LIB_FILES) {
    read_liberty $file
  }
}

read_verilog $::env(INPUT_DB)
link_design $::env(DESIGN_NAME)

read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macros, taps and pins
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl

# Rows are cut around every macro by its halo, so the halo is the keep-out
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $flow_dir/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The channels are what the partitions leave uncovered north and east of
# the south strip and the west column, up to the core's edges. That area is
# cut into a grid at every partition edge, and each grid cell outside all
# partitions gets a soft blockage.
if {[info exists ::env(CHANNEL_BLOCKAGES)] && $::env(CHANNEL_BLOCKAGES)} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITION_MASTERS)} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set xs [lsort -integer -unique [concat [$core xMax] {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat [$core yMax] {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set channels 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
          set covered 1
        }
      }
      if {!$covered} {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr channels
      }
    }
  }
  puts "channel blockages: $channels"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(OUTPUT_DB)
