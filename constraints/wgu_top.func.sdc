# ============================================================================
# wgu_top.func.sdc
# Top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period  714 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The row-pointer macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
# Load and drain streams (clk)
# ----------------------------------------------------------------------------

set core_edge      [at_mean_arrival clk]
set stream_inputs  [get_ports {load_valid load_last load_data* drain_ready}]
set stream_outputs [get_ports {load_ready drain_valid drain_last drain_data*}]

set_input_delay  {*}$core_edge -max 290 $stream_inputs
set_input_delay  {*}$core_edge -min   0 $stream_inputs
set_output_delay {*}$core_edge -max 290 $stream_outputs
set_output_delay {*}$core_edge -min   0 $stream_outputs

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set register_edge    [at_mean_arrival reg_clk]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]

set_input_delay  {*}$register_edge -max 2000 $register_inputs
set_input_delay  {*}$register_edge -min    0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min    0 $register_outputs

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

# Chains 0 to 22 shift on clk, chain 23 on reg_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs     [get_ports $core_scan_inputs]
set core_scan_outputs    [get_ports $core_scan_outputs]
set register_scan_input  [get_ports {scan_in[23]}]
set register_scan_output [get_ports {scan_out[23]}]

set_input_delay  {*}$core_edge     -max  290 $core_scan_inputs
set_input_delay  {*}$core_edge     -min    0 $core_scan_inputs
set_output_delay {*}$core_edge     -max  290 $core_scan_outputs
set_output_delay {*}$core_edge     -min    0 $core_scan_outputs
set_input_delay  {*}$register_edge -max 2000 $register_scan_input
set_input_delay  {*}$register_edge -min    0 $register_scan_input
set_output_delay {*}$register_edge -max 2000 $register_scan_output
set_output_delay {*}$register_edge -min    0 $register_scan_output

# Scan data is captured only while scan_en is 1, which this mode never sets.
# Every scan_in port drives scan inputs of flops alone, at the top and in the
# partitions, so its setup is not checked here. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Every scan_out port is driven by the last flop of its chain and is read only
# by the tester in shift, so its setup is not checked here. Hold stays checked.
set_false_path -setup -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a synchronizer in each
# domain. Its wire to every synchronizer is bounded to one clk period, so that
# both domains see the assertion within the same clk cycle.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n likewise, bounded to one reg_clk period
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Register crossing between clk and reg_clk
# ----------------------------------------------------------------------------

# Toggles pass two-stage synchronizers and the data words they qualify are held
# until the toggle returns. Every crossing wire is bounded to one clk period,
# below the two receiving-clock cycles of a toggle's synchronizer, so a held
# word has settled before it is captured.
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 714 -from [get_clocks reg_clk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
