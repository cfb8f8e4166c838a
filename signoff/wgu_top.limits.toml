# ----------------------------------------------------------------------------
# wgu_top.limits.toml
# Specification limits of the top level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.020]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["load_*"]
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name      = ["drain_*"]
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pass_cycles"
max    = 1400

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 197000
