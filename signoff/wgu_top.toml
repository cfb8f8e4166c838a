# ============================================================================
# wgu_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/wgu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/wgu_top/synth.v"
def   = "build/wgu_top/6_final.def"
gds   = "build/wgu_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wgu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan data carries the functional budget of its clock, the tester a fifth of
# the shift period
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The functional budgets hold in shift too
[[timing.port]]
name      = ["load_*", "drain_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's own
# overwriting models stand in for it
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Hardened partitions, with the views their own layouts write
[[macro]]
name = "wgu_tile"
lef  = "build/wgu_tile/wgu_tile.lef"
gds  = "build/wgu_tile/6_final.gds"
lib  = { slow = "build/wgu_tile/wgu_tile_ss.lib", typical = "build/wgu_tile/wgu_tile_tt.lib", fast = "build/wgu_tile/wgu_tile_ff.lib" }

[[macro]]
name = "wgu_store"
lef  = "build/wgu_store/wgu_store.lef"
gds  = "build/wgu_store/6_final.gds"
lib  = { slow = "build/wgu_store/wgu_store_ss.lib", typical = "build/wgu_store/wgu_store_tt.lib", fast = "build/wgu_store/wgu_store_ff.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.trip_toggle", "u_register_crossing.return_toggle"]
reason = "request and return toggles of the register crossing, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.trip_write", "u_register_block.trip_select", "u_register_block.write_data_q", "u_register_crossing.return_word_q"]
reason = "held from their toggle's launch and captured only once that toggle has passed its synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after placement into the top's four chains, and scan_out[19:0] are driven from the partitions' scan_out pins, which the RTL leaves open and ties low at the ports"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
