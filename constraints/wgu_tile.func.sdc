# ============================================================================
# wgu_tile.func.sdc
# Tile partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 714 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Data ports (clk)
# ----------------------------------------------------------------------------

# Every tile port is registered at its pin. Of the 694 ps left after setup
# uncertainty, the tile keeps 194 ps between a pin and its port register and
# leaves 500 ps to the outside, where the top spends it on its channel wire:
#
#   tile output register to pin      194 ps   (output delay 500 ps)
#   top wire and repeaters           306 ps
#   pin to tile or store register    194 ps   (input delay 500 ps)
#
# A path from a top register to the pin has the same 500 ps.
set port_budget 500

set core_edge [at_mean_arrival clk]

# Every input but the clock, the reset and the scan controls
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

set_input_delay  {*}$core_edge -max $port_budget $data_inputs
set_input_delay  {*}$core_edge -min            0 $data_inputs
set_output_delay {*}$core_edge -max $port_budget $data_outputs
set_output_delay {*}$core_edge -min            0 $data_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the tile's own
# synchronizer. Its wire from the pin to the synchronizer is bounded to the
# tile's own share of a clk period.
set_max_delay -ignore_clock_latency 194 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
