# ============================================================================
# wgu_store.tcl
# Flow settings of the store partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)           wgu_store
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

# 181.872 x 315.9 um holds the placed netlist at about 52% and leaves room
# for the hold buffers on 2,192 SRAM inputs under the 56% target. The height
# spans both tile rows and the channel between them.
set ::env(PLACE_SITE)            asap7sc7p5t
set ::env(DIE_AREA)              "0 0 181.872 315.9"
set ::env(CORE_AREA)             "1.08 1.08 180.792 314.82"
set ::env(UTILIZATION_TARGET)    56

# Banks 0 to 7 stand along the south edge and 8 to 15 along the north edge,
# pin edge west, each with its register channel on that side. The crossbar
# and the lane ports take the band between them.
set ::env(MACRO_ORIENTATION)     R0
set ::env(MACRO_BANDS) {
  south {
    {g_bank\[0\]\.} {g_bank\[1\]\.} {g_bank\[2\]\.} {g_bank\[3\]\.}
    {g_bank\[4\]\.} {g_bank\[5\]\.} {g_bank\[6\]\.} {g_bank\[7\]\.}
  }
  north {
    {g_bank\[8\]\.} {g_bank\[9\]\.} {g_bank\[10\]\.} {g_bank\[11\]\.}
    {g_bank\[12\]\.} {g_bank\[13\]\.} {g_bank\[14\]\.} {g_bank\[15\]\.}
  }
}

# The channels west of the banks are 4.7 um wide, so the halo across them
# is kept to 0.54 um
set ::env(MACRO_HALO)            "0.54 1.08"

# Taps every 25 um as the platform asks, so every cell is within 30 um
set ::env(TAP_CELL_NAME)         TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE)          25

# Pins: loads, clock, reset and scan on M5 along the south edge, lane ports
# on M4 facing each tile's own lane ports across the channel
set ::env(PIN_LAYER_HORIZONTAL)  M4
set ::env(PIN_LAYER_VERTICAL)    M5
set ::env(LANE_PORT_TOP)         146.508
set ::env(LANE_PORT_PITCH)       0.144

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Partition grids end in M6 straps, which are the supply pins. The M5 pitch
# divides the bank slot of 22.464 um, so every bank sees the same straps and
# none of them straddles a bank edge.
set ::env(PDN_PIN_LAYER)         M6
set ::env(PDN_M5_STRAP)          "0.12 2.808"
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

# The tree and hold buffers added 21% to the placed cell area, which leaves
# 2.3% of spares after the tree
set ::env(SPARE_AREA_PCT)        2.8
set ::env(SPARE_TARGETS)         {}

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

# Margins in ps. Setup is repaired with 6 ps in hand, because the detailed
# route after the last repair moved the SRAM write-data paths by 3 ps. Hold
# inside a partition reads 4 to 6 ps worse in flat timing of the hierarchy
# than alone, and takes its full margin after global routing.
set ::env(SETUP_MARGIN)          6
set ::env(CTS_HOLD_MARGIN)       0
set ::env(HOLD_MARGIN)           10

# The global routes put the clock of the store's registers at FF about 30 ps
# later at the ends that they find short of hold than extraction after
# detailed routing does (run 161). Padded against them, the load_data ports
# kept up to 13 ps of hold beyond the margin and missed setup at sign-off.
# Hold is therefore repaired on the extracted wires alone.
set ::env(HOLD_AFTER_EXTRACTION) 1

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
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO reads the port budgets against the register nearest the mean
# clock arrival of the routed tree, as sign-off does, so it keeps small
# margins. Input ports leave about 25 ps between setup at SS and hold at FF.
set ::env(ECO_SETUP_MARGIN)      3
set ::env(ECO_HOLD_MARGIN)       2

# Delay cell first tried at ends that hold repair leaves short
set ::env(ECO_HOLD_CELL)         HB1xp67_ASAP7_75t_L

# Cells that a hold buffer on a late path may take instead. The smaller
# delay cells are among them, because a load_data end with an HB3xp67 and
# 13 ps of hold to spare missed setup at sign-off by 1.5 ps while no buffer
# kept its hold (run 161).
set ::env(ECO_TRIM_CELLS)        "BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                                  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
                                  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R"

# Cells that a hold cell on an input port path may become where one more
# cell would break setup
set ::env(ECO_HOLD_SWAP_CELLS)   "HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                                  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                                  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fillers of every threshold voltage, since a gap takes the implant of the
# cells beside it
set ::env(FILL_CELLS)            "FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*"
