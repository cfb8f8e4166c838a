# ============================================================================
# wgu_store.toml
# Sign-off configuration of the store partition
# ============================================================================

include = "signoff/wgu_store.limits.toml"
design  = "designs/wgu_store.json"

[files]
synth = "build/wgu_store/synth.v"
def   = "build/wgu_store/6_final.def"
gds   = "build/wgu_store/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wgu_store.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_store.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered at its pin and leaves 500 ps of each clk period to
# the top's wire and the register on the far side. Shift keeps the same budget.
[[timing.port]]
name      = ["load_*", "col_req_*", "col_rsp_*", "scan_in", "scan_out"]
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
# overwriting model stands in for it
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Benches at the partition's pins
# ----------------------------------------------------------------------------

# Earlier directed benches at the partition's pins, whose cases the level's
# own bench now holds too. They stay as further seeds of those cases, and
# make pins-bench runs them as well.
[[extra_bench]]
top      = "wgu_store_pins_tb"
files    = ["tests/unit/wgu_store_pins_tb.sv"]
plusargs = ["+test=reset_at_grant +seed=1", "+test=reset_after_read +seed=2"]

[[extra_bench]]
top      = "wgu_store_grant_tb"
files    = ["tests/unit/wgu_store_grant_check.sv", "tests/unit/wgu_store_grant_tb.sv"]
plusargs = ["+test=ties +seed=21", "+test=random +seed=22", "+test=reset_in_traffic +seed=23"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously by the top, released through the store's own reset synchronizer"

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
reason = "the store's clock gates take their test enable from scan_en, so test_mode has no load here; the port is kept so that every partition has the same test ports"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
