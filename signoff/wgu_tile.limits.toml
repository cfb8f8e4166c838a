# ----------------------------------------------------------------------------
# wgu_tile.limits.toml
# Specification limits of the tile partition
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.6
macro_mw.fakeram_256x64  = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.020]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 24600
