# ============================================================================
# wgu_tile.tcl
# Flow settings of the tile partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)           wgu_tile
set ::env(PLATFORM)              asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set ::env(SYNTH_BLACKBOXES)      ""

# Flops map to plain cells that the floorplan stage swaps for SDFH scan flops.
# DFFHQx4 has no scan twin, so it is barred with the scan cells. Clock gates
# come only from their wrapper.
set ::env(DONT_USE_CELLS)        "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries cell pins and rails only, so a metal-only change leaves it as
# taped out
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 160.92 x 152.82 um holds the scan netlist with its 64-row queues at about
# 60% and leaves two points for repair, clock tree and hold buffers under
# the 62% target. The height is half the store's less the channel between
# the tile rows, and both sides grew by multiples of 2.16 um, so macro rows
# and lane port tracks keep their grid.
set ::env(PLACE_SITE)            asap7sc7p5t
set ::env(DIE_AREA)              "0 0 160.92 152.82"
set ::env(CORE_AREA)             "1.08 1.08 159.84 151.74"
set ::env(UTILIZATION_TARGET)    62

# SRAMs stand in one band along the south edge, pin edge west, each with
# its register channel on that side. Columns from west to east, each column
# stacked from the band's edge inwards.
set ::env(MACRO_HALO)            "1.08 1.08"
set ::env(MACRO_ORIENTATION)     R0
set ::env(MACRO_BANDS) {
  south {
    {g_row_buffer\[0\]}
    {g_lane\[0\]\.u_lane\.u_accumulators}
    {u_index_memory}
    {g_lane\[1\]\.u_lane\.u_accumulators}
    {g_row_buffer\[1\]}
  }
}

# Taps every 25 um as the platform asks, so every cell is within 30 um
set ::env(TAP_CELL_NAME)         TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE)          25

# Pins: lane ports on M4 at the north end of the east edge, the rest on M5
# along the north edge
set ::env(PIN_LAYER_HORIZONTAL)  M4
set ::env(PIN_LAYER_VERTICAL)    M5
set ::env(LANE_PORT_TOP)         146.508
set ::env(LANE_PORT_PITCH)       0.144

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Partition grids end in M6 straps, which are the supply pins
set ::env(PDN_PIN_LAYER)         M6
set ::env(PDN_M5_STRAP)          "0.12 2.16"
set ::env(PDN_M6_STRAP)          "0.288 4.32"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::env(PLACE_DENSITY)         0.60

# The constraints give rst_n 194 ps from the pin to the synchronizer
set ::env(RESET_SYNC_AT_PIN)     rst_n

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters stand on a grid of about 40 um, so that every cell lies within
# 30 um of a spare scan flop with 3 um left for legalization. A set holds one
# cell of each kind and the tie cell that drives all its inputs.
set ::env(SPARE_PREFIX)          spare_
set ::env(SPARE_CELLS)           "SDFHx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
                                  INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
                                  XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L"
set ::env(SPARE_TIE_CELL)        TIELOx1_ASAP7_75t_L
set ::env(SPARE_PITCH)           40
set ::env(SPARE_REACH)           30
set ::env(SPARE_SETTLE)          3

# The tree and hold buffers added 12% to the placed cell area, which leaves
# 2.2% of spares after the tree
set ::env(SPARE_AREA_PCT)        2.5

# The A1 rounding change takes an AND and an OR beside each lane's rounding
set ::env(SPARE_TARGETS) {
  {round {g_lane*.u_lane.u_accum_adder.round_or_sticky
          g_lane*.u_lane.u_accum_adder.result_lsb
          g_lane*.u_lane.u_accum_adder.round_up} {}}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers alone, as the stage budget assumes. The skew bound of the tree
# builder is a tool option and is set in the tool include (CTS_ARGS).
set ::env(CTS_BUF_LIST)          "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
set ::env(CTS_ROOT_BUF)          BUFx16f_ASAP7_75t_L

# SRAM clock pins leave the tree builder and join the register tree through
# a buffer of their own
set ::env(CTS_SRAM_MASTERS)      fakeram_*
set ::env(CTS_SRAM_BUF)          BUFx12f_ASAP7_75t_L
set ::env(CTS_SRAM_REACH)        40

# The A1 rounding change reuses these nets, so repairs leave them as they
# are. Each needs 110 ps of slack at SS after routing for two spare gates
# and their detour. Left free, the select lost its name to a placement
# repair in one lane, and the change then had no net to take over.
set ::env(ECO_NETS)              "*u_accum_adder.guard *u_accum_adder.round *u_accum_adder.sticky *u_accum_adder.round_or_sticky *u_accum_adder.result_lsb *u_accum_adder.round_up"
set ::env(ECO_NET_SLACK)         110

# In A1 the select comes from sticky through an OA21, about 250 ps later at
# SS than from its A0 register, and still has its decode to the result
# registers. At 242 ps of A0 slack one lane's select missed by 22.9 ps.
set ::env(ECO_NET_SLACK_OF)      {*u_accum_adder.round_up 300}

# Margins in ps. The flow's extraction and its choice of reference register
# read the port paths up to 4.9 ps better than sign-off, so setup repair aims
# for 6 ps. Hold inside a partition reads 4 to 6 ps worse in flat timing of
# the hierarchy than alone, and takes its full margin after global routing.
set ::env(SETUP_MARGIN)          6
set ::env(CTS_HOLD_MARGIN)       0
set ::env(HOLD_MARGIN)           10

# The SRAMs ask 55 ps of hold on every input, which the delay cells cover
# with far fewer instances than BUFx2. Hold repair picks its cells among the
# RVT ones alone, so the LVT delay cells went unused.
set ::env(HOLD_DELAY_CELLS)      "HB*_ASAP7_75t_R"
set ::env(HOLD_BUFFER_PERCENT)   60

# Buffer for a port that would otherwise meet logic directly
set ::env(PORT_BUF)              BUFx4_ASAP7_75t_L

# Ports held at 0 in the functional mode that switch in shift
set ::env(SHIFT_PORTS)           "scan_en test_mode"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router for pin access and vias
set ::env(GRT_LAYER_ADJUSTMENTS) "M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25"

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fillers of every threshold voltage, since a gap takes the implant of the
# cells beside it
set ::env(FILL_CELLS)            "FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*"
