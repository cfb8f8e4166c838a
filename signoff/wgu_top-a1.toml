# ============================================================================
# wgu_top-a1.toml
# Sign-off configuration of the top's A1 stepping
# ============================================================================

include = "signoff/wgu_top.limits.toml"
design  = "build/a1/design.json"

# Folders of the partitions' A0 views, of the A1 tile's views, of the
# routed A0 top and the patched top, and of the partitions' whole runs (as
# make signoff names them), which a run may point at held copies
[vars]
views     = "build"
a1_views  = "build/a1"
a0_layout = "build/wgu_top"
layout    = "build/a1/wgu_top"
tile_run  = "build/signoff-full-wgu_tile-a1"
store_run = "build/signoff-full-wgu_store"

[files]
synth = "build/a1/wgu_top/synth.v"
def   = "$layout/a1_status.def"
gds   = "$layout/a1_status.gds"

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

# Hardened partitions. The tile takes the GDS and timing views of its
# patched layout and its own A1 run, and keeps its A0 abstract, which the
# top's layout was made with and which the tile's frozen pins and outline
# leave unchanged. The store has no A1 change, so its A0 views and its A0
# run stand for A1.
[[macro]]
name   = "wgu_tile"
lef    = "$views/wgu_tile/wgu_tile.lef"
gds    = "$a1_views/wgu_tile/a1_rounding.gds"
lib    = { slow = "$a1_views/wgu_tile/wgu_tile_ss.lib", typical = "$a1_views/wgu_tile/wgu_tile_tt.lib", fast = "$a1_views/wgu_tile/wgu_tile_ff.lib" }
report = "$tile_run/report.json"

[[macro]]
name   = "wgu_store"
lef    = "$views/wgu_store/wgu_store.lef"
gds    = "$views/wgu_store/6_final.gds"
lib    = { slow = "$views/wgu_store/wgu_store_ss.lib", typical = "$views/wgu_store/wgu_store_tt.lib", fast = "$views/wgu_store/wgu_store_ff.lib" }
report = "$store_run/report.json"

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

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The status change connects spare gates and a spare scan flop that A0
# placed, and reroutes their nets on V1 and above. The flop's clock comes
# from a clk leaf of the tree, whose cells and places stay. The other names
# in except are the nets whose VIA12 cuts the change moves, which the M1
# item counts because the via has an M1 enclosure.
[frozen]
start  = "$a0_layout/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["spare*", "u_control.busy_load_*", "u_control.clear_busy_load*",
          "u_register_crossing.return_next_5", "u_register_crossing.return_sample",
          "u_register_crossing.return_status", "clknet_leaf_59_clk", "net28787", "_07082_",
          "_00166_", "_07073_", "_07008_", "_10250_", "u_load_decoder.busy_column_load",
          "_01531_", "_01573_", "_01685_", "_02045_", "_02062_", "_07059_", "_09936_", "_09980_", "_10122_",
          "_10127_", "_10130_", "_10134_", "_10139_", "_11143_", "_11938_", "_13286_", "_13290_", "_16049_",
          "_21490_", "_21494_", "_21920_", "_22145_", "_22146_", "_22147_", "_22150_", "_22152_", "_22154_",
          "clknet_leaf_57_clk", "net11270", "net11345", "net11774", "net11895", "net14156", "net14383",
          "net18608", "net18609", "net19681", "net203", "net21127", "net21905", "net21975", "net22111",
          "net22229", "net22540", "net23711", "net26032", "net26382", "net27557", "net28829", "net28842",
          "net28893", "net28911", "net28936", "net28969", "net29081", "net6292"]
reason = "the status bit's flop is a spare scan flop, which becomes one new sink of the ungated clk leaf clknet_leaf_59_clk, and the spare sets' tie nets lose the cuts of the pins that the change frees; VIA12 cuts come and go on the new nets of the change (u_control.busy_load_*, u_control.clear_busy_load*, u_register_crossing.return_*), on the A0 nets that it taps (the clock leaf, the core reset copy net28787, _07082_ and _00166_ into the clear term, _07073_ and _07008_, which carry the crossing's sample and one of its select terms, _10250_, the A0 next state of return_word_q[5], and u_load_decoder.busy_column_load; the taps of the scan enable net257 and of the other select term, _07007_, use cuts that A0 already has), and on 56 neighbouring nets whose pin access the router's incremental pass chose again (the remaining names, from _01531_ to net6292); these names are those of the layouts of run 172; signals route from M2 up, so each cut stands on a cell pin with its M1 enclosure inside that pin's M1, and make a1-masks found every layer below V1 of the A1 GDS equal to the A0 GDS (run 172)"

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
