# ============================================================================
# pdn.tcl
# Power grid of the partitions and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

lassign $::env(PDN_M5_STRAP) width pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset 0.3
lassign $::env(PDN_M6_STRAP) width pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $pitch -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top adds M7 to M9. Vias from M6 and from M8 take wider cut pitches,
# because the default arrays break the via spacing rules there.
if {[info exists ::env(PDN_M7_STRAP)]} {
  lassign $::env(PDN_M7_STRAP) width pitch
  add_pdn_stripe -grid core -layer M7 -width $width -spacing 0.128 -pitch $pitch -offset 1.0
  lassign $::env(PDN_M8_STRAP) width pitch
  add_pdn_stripe -grid core -layer M8 -width $width -spacing 1.0 -pitch $pitch -offset 2.0
  lassign $::env(PDN_M9_STRAP) width pitch
  add_pdn_stripe -grid core -layer M9 -width $width -spacing 1.0 -pitch $pitch -offset 2.0

  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The platform gives M8 and M9 no resistance, which stops drop analysis.
  # These sheet values are the extraction rules' own.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each SRAM has its supply rails on M4 under the core's M5 straps, which pass
# over it and take vias down to every rail
lassign $::env(MACRO_HALO) halo_x halo_y
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The top's M7 straps cross each partition's M6 supply pins. The top's own
# M5 and M6 straps stop a halo short of every partition edge. Without it an
# M6 strap that lands just outside an edge keeps the M5 straps' ends beside
# the partition's M5 pins, whose escapes then break end-of-line spacing.
if {[info exists ::env(PARTITION_MASTERS)]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro \
    -cells $::env(PARTITION_MASTERS) -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
