# ============================================================================
# wgu_top.tcl
# Flow settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)           wgu_top
set ::env(PLATFORM)              asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions are hardened apart and enter as black boxes
set ::env(SYNTH_BLACKBOXES)      "wgu_tile wgu_store"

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
set ::env(MAX_ROUTING_LAYER)     M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline 565.704 x 348.03 um (1.63 to 1). The west column of 32 um holds the
# register block, crossings, sequencer and row-pointer table, and the south
# strip of 28 um the stream port registers, load decoder and drain collector.
# The channels between partitions and to the east edge are about 10 um, and
# the north edge lies 3.5 um above the partitions, which gives the strip the
# tracks of the four tile load buses.
set ::env(PLACE_SITE)            asap7sc7p5t
set ::env(DIE_AREA)              "0 0 565.704 348.03"
set ::env(CORE_AREA)             "1.08 1.08 564.624 346.95"

# Partitions and the row-pointer table by master, index, orientation and
# lower-left corner. Tiles 1 and 2 are mirrored top to bottom and tiles 2
# and 3 left to right, so that every tile's lane ports face the store near
# the horizontal centre line and both tiles of a column face the channel
# between them.
#
# Every block pin must lie on a track of the top, or the router finds no
# access point. The partitions' pins sit on their own M4 and M5 tracks, and
# the SRAM's on M4, at 0.012 um past a multiple of 0.048 um. A partition's x
# corner is therefore 1.296 um past a multiple of 0.432 um (sites and M5
# together). A y corner is a multiple of 2.16 um (rows and M4), or 1.62 um
# past one for the tiles that are mirrored top to bottom, whose height of
# 152.82 um ends 0.036 um past an M4 pitch. The row-pointer table ends below
# the channel between the west tiles, whose mouth the west column's wires to
# those tiles pass through.
set ::env(MACRO_HALO)            "1.08 1.08"
set ::env(MACRO_PLACES) {
  {wgu_tile        0 R0    31.968  28.08}
  {wgu_tile        1 MX    31.968 191.70}
  {wgu_tile        2 R180 394.848 191.70}
  {wgu_tile        3 MY   394.848  28.08}
  {wgu_store       0 R0   203.040  28.08}
  {fakeram_256x64  0 R0    14.202 136.08}
}

# Each partition enters by the abstract and slow view of its final stage,
# or by those of its placement until it has final ones. Dates decide
# nothing here, because a stage that is run again with the same inputs
# rewrites its views. PARTITION_VIEW_STAGE = place takes the placement's
# views on purpose. The views are read from the partitions' build folders,
# or from the folder that PARTITION_VIEW_DIR names, which holds one set
# while the partitions are being rebuilt.
set ::env(PARTITION_MASTERS)     "wgu_tile wgu_store"
if {![info exists ::env(PARTITION_VIEW_DIR)]} {
  set ::env(PARTITION_VIEW_DIR)  build
}
set lef_files {}
set lib_files {}
set view_stages {}
foreach partition_master $::env(PARTITION_MASTERS) {
  set view_stem $::env(PARTITION_VIEW_DIR)/$partition_master/$partition_master
  set view_stage place
  if {[file exists $view_stem.lef] && [file exists ${view_stem}_ss.lib]} {
    set view_stage final
  }
  if {[info exists ::env(PARTITION_VIEW_STAGE)]} {
    set view_stage $::env(PARTITION_VIEW_STAGE)
  }
  set view_suffix [expr {$view_stage eq "final" ? "" : "_place"}]
  lappend lef_files $view_stem$view_suffix.lef
  lappend lib_files $view_stem${view_suffix}_ss.lib
  lappend view_stages $partition_master=$view_stage
}
set ::env(PARTITION_LEF_FILES)   $lef_files
set ::env(PARTITION_LIB_FILES)   $lib_files
set ::env(PARTITION_VIEW_STAGES) $view_stages

# Taps every 25 um as the platform asks, so every cell is within 30 um
set ::env(TAP_CELL_NAME)         TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE)          25

# Every gap between partitions is a routing channel. Soft blockages keep
# global placement out of them, while buffers may still be legalized there.
set ::env(CHANNEL_BLOCKAGES)     1

# Pins: both streams on M5 along the south edge, register port, resets and
# scan on M4 along the west edge
set ::env(PIN_LAYER_HORIZONTAL)  M4
set ::env(PIN_LAYER_VERTICAL)    M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The top's own rows take the partition grid up to M6, and M7 to M9 span the
# whole die. M9 straps carry the supply pins, fed from bumps at 40 um.
set ::env(PDN_PIN_LAYER)         M9
set ::env(PDN_M5_STRAP)          "0.12 2.16"
set ::env(PDN_M6_STRAP)          "0.288 4.32"
set ::env(PDN_M7_STRAP)          "0.544 10.08"
set ::env(PDN_M8_STRAP)          "1.6 20.16"
set ::env(PDN_M9_STRAP)          "1.6 20.16"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::env(PLACE_DENSITY)         0.60

# Registers at partition pins are held in the strip below the mean of their
# pins during global placement. The drain registers then take their words
# straight down over the tiles on M7, and the configuration registers, which
# every tile shares, sit at the middle of the strip instead of in the west
# column, 500 um from the east tiles. The sequencer's second row-command
# register and first row-credit register exist to break the wire to the
# tiles, so they stand below the tiles' pins too, as do the load decoder's
# tile bus registers, whose buses then climb over their tiles on M7.
set ::env(PIN_REGISTERS)         "u_drain_collector.* u_control.cfg_* u_sequencer.row_* u_sequencer.credit_in_q*
                                  u_load_decoder.tile_load_*"

# test_mode runs from its port to every partition with no cell between
set ::env(PIN_BUFFER_PORTS)      test_mode
set ::env(PIN_BUFFER_CELL)       BUFx4_ASAP7_75t_L

# The reset ports have most of a cycle to their synchronizers, which are
# left where the placer puts them
set ::env(RESET_SYNC_AT_PIN)     ""

# The port reset forces load_ready and drain_valid low. Left to the placer,
# its register sat far from them and took 200 ps of buffers to the ports.
set ::env(SYNC_BESIDE_PORT)      "u_port_reset load_ready"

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

# Placed at 2.6%, so that the share stays above 2% for up to 25% of growth
# by the tree and repairs
set ::env(SPARE_AREA_PCT)        2.6

# The A1 sticky status bit takes a flop and its set and clear gates beside
# the load decoder's busy column load term and beside the status register.
# The registers that form the term stand in for its net where repair has
# renamed it.
set ::env(SPARE_TARGETS) {
  {load_decoder {u_load_decoder.busy_column_load}
                {u_load_decoder.head_data\[[0-4]\]$* u_load_decoder.head_valid$* u_load_decoder.head_in_pass$*
                 u_load_decoder.packet_open$* u_load_decoder.pass_column_buffer_q$*}}
  {status       {} {u_control.*_bit$* u_control.*_bits*}}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers alone, as the stage budget assumes. The partitions' clock pins
# are sinks that the tree reaches early by their own insertion delay, which
# their timing views give.
set ::env(CTS_BUF_LIST)          "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
set ::env(CTS_ROOT_BUF)          BUFx16f_ASAP7_75t_L

# The stream ports' registers hang from a spine of their own along the south
# strip: 32 registers a leaf, 16 parts of the strip's span, on the strip's
# middle row. The spine stops two levels below a single root, so that its
# four roots are sinks of the tree builder. With one root, the spine's
# upper nets ran 100 um each way along the crowded strip, where the router
# gave them twice the resistance per um of the tree's nets over the
# partitions, and its registers came 33 ps (SS) and 46 ps (FF) after the
# top's others once routed, against 1 and 18 ps at the tree stage (run
# 170). With four roots they come 1 ps after them at both corners (run 171).
set ::env(CTS_SPINE_PORTS)       "load_valid load_last load_data* drain_ready load_ready drain_valid drain_last drain_data*"
set ::env(CTS_SPINE_LEAF_SINKS)  32
set ::env(CTS_SPINE_LEAF_BUF)    BUFx8_ASAP7_75t_L
set ::env(CTS_SPINE_BUF)         BUFx12f_ASAP7_75t_L
set ::env(CTS_SPINE_LEVELS)      4
set ::env(CTS_SPINE_ROOT_LEVEL)  2
set ::env(CTS_SPINE_Y)           11

# Partition clock pins: buffers in front of each. With the tree builder's
# balance alone the tiles' registers were level with the top's at the tree
# (2 ps ahead) and the store's 44 ps ahead, but once routed the tiles' came
# 24 ps ahead at SS and 17 at FF, and the store's 75 and 53 (run 169). A
# BUFx4 adds about 28 ps at SS and 16 at FF. With them and the spine's four
# roots, the routed tiles' registers come 17 ps after the top's at SS and
# 10 ps at FF, and the store's 29 and 17 ps (run 171). Two builds with one
# buffer fewer at the store, one of them with none at the tiles, missed
# setup by 5.5 ps or left the ECO's route with shorts (run 171).
set ::env(CTS_PARTITION_DELAY)     "wgu_tile 1 wgu_store 3"
set ::env(CTS_PARTITION_DELAY_BUF) BUFx4_ASAP7_75t_L

# Each port's own net is held from the tree stage on, so that no later
# repair hangs logic on it beside the buffer that meets the port: on the
# run 170 top a repair had put the core reset synchronizers' AND2 straight
# on reg_rst_n. The partitions' ports met their buffers without it.
set ::env(CTS_HOLD_PORT_NETS)      1

# The row-pointer SRAM leaves the tree builder and joins the register tree
# through a buffer of its own
set ::env(CTS_SRAM_MASTERS)      fakeram_*
set ::env(CTS_SRAM_BUF)          BUFx12f_ASAP7_75t_L
set ::env(CTS_SRAM_REACH)        40

# Margins in ps. Hold takes its full margin after global routing. Sign-off's
# extraction read the routed column bus to the east tiles 11 ps slower than
# the flow's (run 104), so setup keeps 15 ps in hand.
set ::env(SETUP_MARGIN)          15
set ::env(CTS_HOLD_MARGIN)       0
set ::env(HOLD_MARGIN)           10

# The global routes put the top's clock at FF about 55 ps later at the ends
# that they find short of hold than extraction after detailed routing does,
# while the placement estimate is within 3 ps (run 161). Hold is therefore
# repaired on the extracted wires alone.
set ::env(HOLD_AFTER_EXTRACTION) 1

# Flat timing of the hierarchy takes the port budgets from the mean clock
# arrival over the partitions' registers too, which places its reference on
# a tile register that shares no clock path with the port registers. It
# then reads the stream inputs 12 to 26 ps worse in hold at FF, and the
# stream outputs worse in setup at SS, than sign-off does on the top alone
# (run 170). The repairs after routing take these inputs' minimum delay 10 ps
# lower and these outputs' delay 10 ps higher than the constraints, and the
# ECO on the routed top takes the outputs' delay 50 ps higher and the
# inputs' as written, since each ps of hold that it adds to an input costs
# about two of setup. Sign-off reads the constraints as written. With 40
# and 50 ps at every stage, and the partitions' clocks ahead, sign-off
# found the stream inputs 40 ps over hold and 11 ps short of setup (run 169).
set core_scan_inputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set ::env(INPUT_HOLD_PORTS)      "load_valid load_last load_data* drain_ready $core_scan_inputs"
set ::env(INPUT_HOLD_EXTRA)      10
set ::env(OUTPUT_SETUP_PORTS)    "load_ready drain_valid drain_last drain_data*"
set ::env(OUTPUT_SETUP_DELAY)    300
set ::env(ECO_OUTPUT_SETUP_DELAY) 340
set ::env(ECO_INPUT_HOLD_EXTRA)   0

# The ECO on the routed top aims higher, because sign-off read the column
# bus from the load decoder to the east tiles 12 ps slower than the flow's
# own extraction (run 154)
set ::env(ECO_SETUP_MARGIN)      25

# The drain collector's output registers take their clock through one more
# buffer below their spine leaves, set in by the ECO on the routed top.
# Flat timing of the hierarchy takes the port budgets from the mean arrival
# over every level's registers, which the partitions' registers put 16 ps
# (SS) and 10 ps (FF) after the top's port registers; drain_ready into
# these registers then missed setup at SS, and these registers into
# drain_data missed hold at FF, by about 5 ps (run 171). The same buffer
# placed at the tree stage changed the tree builder's result, which then
# missed setup by 45 ps or more (run 172).
set ::env(ECO_LATE_CLOCK_REGISTERS) "u_drain_collector.out_*"
set ::env(ECO_LATE_CLOCK_BUF)       BUFx12f_ASAP7_75t_L

# The SRAM asks 55 ps of hold on every input, which the delay cells cover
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
set ::env(GRT_LAYER_ADJUSTMENTS) "M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25"

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fillers of every threshold voltage, since a gap takes the implant of the
# cells beside it
set ::env(FILL_CELLS)            "FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*"

# ----------------------------------------------------------------------------
# Metal-only change nets
# ----------------------------------------------------------------------------

# The busy column load term keeps its driver and name through every repair,
# because the A1 sticky bit is built on it
set ::env(ECO_NETS)              "*busy_column_load"
