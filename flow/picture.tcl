# ============================================================================
# picture.tcl
# Layout and congestion pictures of a placed level
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(PARTITION_LEF_FILES)]} {
  foreach file $::env(PARTITION_LEF_FILES) {
    read_lef $file
  }
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Supply straps would hide the cells
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}

# The congestion map needs global routes of its own, since the placed DEF
# carries none
if {[info exists ::env(CONGESTION_MAP)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -congestion_iterations 10 -verbose
  lappend options -display_option {Instances/StdCells false}
  lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}

save_image -width 900 {*}$options $::env(IMAGE_FILE)
