# ============================================================================
# wgu_tile-a1.toml
# Sign-off configuration of the tile's A1 stepping
# ============================================================================

include = "signoff/wgu_tile.limits.toml"
design  = "build/a1/designs/wgu_tile.json"

# Folders of the routed A0 tile and of the patched tile, which a run may
# point at held copies
[vars]
a0_layout = "build/wgu_tile"
layout    = "build/a1/wgu_tile"

[files]
synth = "build/a1/wgu_tile/synth.v"
def   = "$layout/a1_rounding.def"
gds   = "$layout/a1_rounding.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wgu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered at its pin and leaves 500 ps of each clk period to
# the top's wire and the register on the far side. Shift keeps the same budget.
[[timing.port]]
name      = ["load_*", "row_*", "cfg_*", "stat_*", "col_req_*", "col_rsp_*", "drain_*", "scan_in", "scan_out"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's own
# overwriting models stand in for it
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously by the top, released through the tile's own reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's clock gates take their test enable from scan_en, so test_mode has no load here; the port is kept so that every partition has the same test ports"

[[allow]]
what   = "unread_input"
names  = ["load_addr[7]"]
reason = "the row-operand address bit 7 selects the row buffer macro only at one lane per tile; at two lanes each lane has its own macro and the bit is unused"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The rounding change connects spare gates that A0 placed and reroutes their
# nets on V1 and above. It adds no register, so the clock tree stays whole.
# The nets in except are those whose VIA12 cuts it moves, which the M1 item
# counts because the via has an M1 enclosure.
[frozen]
start  = "$a0_layout/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["*u_accum_adder.round_up*", "*u_accum_adder.round_or_lsb", "*u_accum_adder.sticky",
          "_01387_", "_01389_", "_01525_", "_01527_", "spare_*_tie_net"]
reason = "VIA12 cuts come and go on the rounding select and its new nets (round_up, round_up_3, round_up_fast, round_or_lsb), on sticky, on the four complement nets of the round and least significant bits that feed the new NAND2 gates (_01387_, _01389_, _01525_, _01527_ on the layouts of run 170) and on the tie nets of the spare sets that the change frees; each new cut lands on a cell pin with its M1 enclosure inside that pin's M1, so no M1 shape is added or removed (run 146 compared the A0 and patched GDS layer by layer, and M1 and every layer below it matched)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
