# ============================================================================
# wgu_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/wgu_top.limits.toml"
design  = "design.json"

# Folder of the partitions' views, which a run may point at a held copy
[vars]
views = "build"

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

# Scan data keeps the functional budget of its clock in func, where only its
# hold is checked, and the tester takes a fifth of the shift period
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
lef  = "$views/wgu_tile/wgu_tile.lef"
gds  = "$views/wgu_tile/6_final.gds"
lib  = { slow = "$views/wgu_tile/wgu_tile_ss.lib", typical = "$views/wgu_tile/wgu_tile_tt.lib", fast = "$views/wgu_tile/wgu_tile_ff.lib" }

[[macro]]
name = "wgu_store"
lef  = "$views/wgu_store/wgu_store.lef"
gds  = "$views/wgu_store/6_final.gds"
lib  = { slow = "$views/wgu_store/wgu_store_ss.lib", typical = "$views/wgu_store/wgu_store_tt.lib", fast = "$views/wgu_store/wgu_store_ff.lib" }

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Registers are 32-bit words at byte addresses, so the byte offset is ignored
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register map addresses 32-bit words, so the two byte-offset bits of reg_addr are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_store.scan_in", "u_tile*.scan_in"]
modes  = ["func"]
reason = "scan data is captured only while scan_en is 1, which the functional mode never sets, and every scan_in port reaches only the scan inputs of flops through buffers, so its setup is not timed in that mode"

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
workload = "test=workload,seed=1"
