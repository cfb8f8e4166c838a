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
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(OUTPUT_DB)
