# -----------------------------------------------------------------------------
# settings.mk : flow settings of pertuis_nuc by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Platform and run
# -----------------------------------------------------------------------------
PLATFORM_DIR         := $(FLOW_HOME)/platforms/asap7
LIB_DIR              := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR              := $(PLATFORM_DIR)/lef
THREADS              := 8

TECH_LEF             := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS            := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES          := fakeram_256x64 fakeram_256x128 fakeram7_64x256
MACRO_LEFS           := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# Slow corner only: SS, 0.63 V, 100 C
LIB_LOGIC            := $(foreach vt,RVT SLVT,\
                          $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIB_SEQ              := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIB_CLOCK            := $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
LIB_RTL_CELLS        := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# SLVT clock gates, which the clock-tree stage swaps in (early leaf gates
# take the LVT twin, CTS_SLOW_CLONE_CELL)
LIB_GATES            := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
LIB_MACROS           := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
# LVT logic, the middle step of leakage recovery only: synthesis does not
# map to it, and PLACE_DONT_USE keeps it out of every repair
LIB_RECOVER          := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# Fast corner from clock tree on: FF, 0.77 V, 25 C
LIB_FAST             := $(subst _SS_,_FF_,$(LIB_LOGIC) $(LIB_SEQ) $(LIB_CLOCK) $(LIB_RTL_CELLS) $(LIB_GATES) $(LIB_RECOVER))

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins
DONT_USE_CELLS       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
NUM_LANES            := 8
ADDER_PREFIX_MAP     := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
CLOCK_GATE_CELL      := ICGx1_ASAP7_75t_R ENA:CLK:GCLK
CLOCK_GATE_MIN_FLOPS := 4
# Units whose clock runs while the block idles: their registers with a
# synchronous reset get the reset in the load condition, so that they can
# be gated (flow/reset_gate_map.v). In run R6 the 310 ungated flops of
# nuc_control and their 23 leaf buffers drew about 0.65 of the 2.09 mW of
# idle power at SS.
RESET_GATE_UNITS     := nuc_control nuc_apb_bridge
# ABC maps for delay without dc2, whose area rewriting turned the prefix
# adders into ripple chains (the blend's table add was 19 levels deep, run
# R2): the built-in script of -constr, without dc2 and dretime
ABC_DELAY_PS         := 650
ABC_SCRIPT           := strash; &get -n; &fraig -x; &put; scorr; strash; &get -n; &dch -f; \
                        &nf {D}; &put; buffer; upsize {D}; dnsize {D}; stime -p
ABC_DRIVER_CELL      := BUFx2_ASAP7_75t_R
ABC_LOAD_FF          := 3.9
TIE_HIGH_CELL        := TIEHIx1_ASAP7_75t_R H
TIE_LOW_CELL         := TIELOx1_ASAP7_75t_R L
PASS_BUFFER_CELL     := BUFx2_ASAP7_75t_R A Y

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
SCAN_EXCLUDE         := *u_sync*
SCAN_CHAINS          := 16
SCAN_APB_CHAIN       := 15
SCAN_OUT_BUFFER      := BUFx2_ASAP7_75t_R A Y

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
PLACE_SITE           := asap7sc7p5t
CORE_UTILIZATION     := 53
CORE_ASPECT          := 1.4
# Outline fixed at the RTL freeze: run R3's core, derived from its
# synthesized area at 53% and 1.4:1 (die 223.560 x 160.920 um)
CORE_WIDTH           := 219.240
CORE_HEIGHT          := 156.600
CORE_MARGIN          := 2.16
EAST_CHANNEL         := 18
INNER_CHANNEL        := 8
BACK_CHANNEL         := 4
EDGE_STANDOFF        := 14
CHANNEL_LIMIT        := 20
STREAM_PINS_LOW      := 0.3
STREAM_PINS_HIGH     := 0.7
SOUTH_PINS_LOW       := 0.2
SOUTH_PINS_HIGH      := 0.6
CLOCK_PIN_CORNER     := 10
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL   := M5
MIN_ROUTING_LAYER    := M2
MIN_CLOCK_LAYER      := M4
MAX_ROUTING_LAYER    := M7
ROUTING_ADJUSTMENT   := 0.25

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------
TAP_CELL             := TAPCELL_ASAP7_75t_R
TAP_DISTANCE         := 25
MACRO_ROW_HALO_X     := 6
MACRO_ROW_HALO_Y     := 2
ROW_MIN_WIDTH        := 14
MACRO_GRID_HALO      := 2

# M7 to M9 at half the pitch of run R2, whose SRAMs in the north-east corner
# dropped 6.4% through the few M6 to M7 and M7 to M8 vias between them and
# the nearest M9 strap; ten M9 pin straps a rail, the last over the east
# column of SRAMs
M5_STRAP_WIDTH       := 0.12
M5_STRAP_SPACING     := 0.072
M5_STRAP_PITCH       := 5.4
M5_STRAP_OFFSET      := 0.3
M6_STRAP_WIDTH       := 0.288
M6_STRAP_SPACING     := 0.096
M6_STRAP_PITCH       := 5.4
M6_STRAP_OFFSET      := 0.513
M7_STRAP_WIDTH       := 0.544
M7_STRAP_SPACING     := 0.192
M7_STRAP_PITCH       := 10.8
M7_STRAP_OFFSET      := 2.7
M8_STRAP_WIDTH       := 1.6
M8_STRAP_SPACING     := 1.6
M8_STRAP_PITCH       := 21.6
M8_STRAP_OFFSET      := 5.4
M9_STRAP_WIDTH       := 1.6
M9_STRAP_SPACING     := 1.6
M9_STRAP_PITCH       := 21.6
M9_STRAP_OFFSET      := 5.4
V6_CUT_PITCH         := 0.078
V8_CUT_PITCH         := 0.114

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# LVT stays for the flops and the clock tree, so repair uses RVT and SLVT
PLACE_DONT_USE       := *_ASAP7_75t_L
PLACE_DENSITY        := 0.60
PLACE_ROUTABILITY    := 0
SLEW_MARGIN          := 30
CAP_MARGIN           := 20
PLACE_REPAIR_TIMING  := 1
PLACE_REPAIR_PASSES  := 4
IMAGE_RESOLUTION     := 0.25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
CTS_GATE_CELL        := ICGx4_ASAP7_75t_SL
# A gate drives at most this many loads within this span (um), else a level
# of driver buffers
CTS_GATE_COUNT       := 20
CTS_GATE_SPAN        := 80
CTS_DRIVER_BUFFER    := BUFx16f_ASAP7_75t_SL
# A gate whose loads are all registers is cloned, one copy for each group
CTS_CLONE_COUNT      := 24
CTS_CLONE_SPAN       := 36
CTS_CLONE_CELL       := ICGx5_ASAP7_75t_SL
# Leaf gates and copies whose registers arrive early take this slower master
# in place of pads (empty: none). In run R7 the 531 SLVT copies leaked 168 uW
# of the 1,543 uW of standard-cell power in the idle window at SS, about
# 317 nW each, and an LVT copy leaks about a sixth of that. Every copy at
# LVT (run Q7) moved the tree's mean at the tree stage from 332.6 to
# 341.3 ps and its latest register from 353.9 to 364.2 ps.
CTS_SLOW_CLONE_CELL  := ICGx5_ASAP7_75t_L
CTS_GATE_DRIVER      := BUFx24_ASAP7_75t_SL
CTS_GATE_DIRECT      := 0
# At 1, a gate whose drivers spread beyond CTS_GATE_SPAN gets a copy for
# each group of them, so that no gate has more than one driver level below
# its own driver; at 0 levels of drivers as in run R3
CTS_GATE_COPIES      := 1
# Buffers of the planned tree, from the root beside the pin to the leaves
CTS_TRUNK_BUFFER     := BUFx24_ASAP7_75t_SL
CTS_TRUNK_STEP       := 90
CTS_TOP_BUFFER       := BUFx24_ASAP7_75t_SL
# core_clk by regions: a tap buffer and a copy of each unit gate in every
# region of at most this span (um) of leaves. Empty builds R3's tree: the
# regional tree (run C1, 100 um, with ICGx5 gates for at most six leaves,
# BUFx12f SRAM buffers, a 20 ps SRAM advance and PAD_NEAREST) met the clock
# targets but left setup at -19.5 ps and raised idle power (runs T11, C1)
CTS_REGION_SPAN      :=
CTS_TAP_BUFFER       := BUFx24_ASAP7_75t_SL
# Taps below the top buffer at the end of each line; at 1 a line ends at its
# tap
CTS_LINE_TAPS        := 1
CTS_TOP_COUNT        := 8
# Branch buffers below the root, each over a part of the core; 0 for R3's
# top levels
CTS_ROOT_BRANCHES    := 4
CTS_TOP_SPAN         := 100
CTS_BALANCE_BUFFER   := BUFx12f_ASAP7_75t_SL
# Single balance buffers after the grouping one. Each BUFx12f single drew
# about 7.6 uW at SS in the idle window, against 0.25 uW for an HB1xp67 pad
# of 30 ps (run Q1, tree stage), so the pads make up the two stages
CTS_BALANCE_SINGLES  := 0
# Balance groups within 100 um: at 300 um, balance buffers with 15 loads up
# to 109 um away gave 135.6 ps of slew at SS (run R6)
CTS_BALANCE_SPAN     := 100
CTS_LEAF_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_LEAF_COUNT       := 32
CTS_LEAF_SPAN        := 40
# BUFx6f gave a 107 ps slew at three SRAM clock pins at SS (run Q1, tree
# stage)
CTS_MACRO_BUFFER     := BUFx12f_ASAP7_75t_SL
CTS_MACRO_OFFSET     := 7
# Pads even out the leaves at SS; the SRAMs are clocked ahead by the
# advance. Both pad cells are delay cells: in run R2 the 1,170 BUFx4f pads
# took 0.73 of the 2.12 mW idle and 2.10 of the 7.35 mW streaming power,
# and by the SS Liberty HB1xp67 gives a BUFx4f's 15 to 20 ps for about a
# fifth of its internal energy and a third of its input capacitance. The
# delays are the mean of each cell as a pad at SS (run F2 for HB4xp67).
CTS_PAD_BUFFER       := HB1xp67_ASAP7_75t_SL
CTS_PAD_DELAY        := 30
# Coarse pads make up what they can of a lack first
CTS_PAD_COARSE_BUFFER := HB4xp67_ASAP7_75t_SL
CTS_PAD_COARSE_DELAY := 66
CTS_PAD_WINDOW       := 15
CTS_PAD_ROUNDS       := 3
# At 1, pads are rounded to the nearest whole pad and trimmed only towards
# the target (the regional tree, experiments T9 to T11); at 0 as in run R3
CTS_PAD_NEAREST      := 1
# The SRAMs aim this far ahead of the registers
CTS_MACRO_ADVANCE    := 20
# Trunk and top nets get double spacing on these layers
CTS_NDR_LAYERS       := M4 M5 M6 M7
# Buffer tree of the gates' test enable, rebuilt once the gates are cloned
CTS_SE_BUFFER        := BUFx4f_ASAP7_75t_R
CTS_SE_COUNT         := 16
CTS_SE_SPAN          := 40
# Arrival bins (ps) in which the scan chains are reordered after the tree
RESTITCH_BIN         := 8
CTS_REPAIR_PASSES    := 4
CTS_SETUP_MARGIN     := 0
CTS_HOLD_MARGIN      := 10
# Percent of the instances, for the hold buffers on the scan chains
CTS_HOLD_BUFFERS     := 50

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
ROUTE_GLOBAL_PASSES  := 50
ROUTE_REPAIR_PASSES  := 4
ROUTE_HOLD_MARGIN    := 10
# At 1, a pad round on the global routes before their repair (runs Q2, Q3;
# see flow/groute.tcl)
ROUTE_CLOCK_PADS     := 1
# Microns in x and y, for repair buffers placed over macros
ROUTE_DISPLACEMENT   := 100 100
# Setup slack (ps) at SS after repair on the global routes below which the
# stage stops before detailed routing; runs F1 and F2 reached -1.5 ps and
# +0.1 ps there, and the ECO on the extracted routes repairs what is left
ROUTE_SETUP_LIMIT    := 100
ROUTE_END_ITERATION  := 64
# One filler set for each Vt, since filler_placement needs one of the
# implant of each neighbour (DPL-0050)
FILL_CELLS           := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# -----------------------------------------------------------------------------
# Timing ECO on the routed database
# -----------------------------------------------------------------------------
# The ECO repairs on extracted parasitics and routes again the nets of the
# changed cells and of the cells within ECO_NEIGHBOUR um of them: its
# detailed route had stopped with DRT-1231 on an SE pin next to new hold
# buffers when only the changed cells' nets were routed again (run E1)
ECO_ENABLE           := 1
ECO_NEIGHBOUR        := 1.0
ECO_HOLD_MARGIN      := 5
ECO_SETUP_MARGIN     := 0
ECO_REPAIR_PASSES    := 4
ECO_ROUTE_ATTEMPTS   := 3
# Every net of the block is routed again once the ECO changes a cell (the
# nets of the changed cells and their neighbours alone left violations that
# no attempt moved: runs Q4 and R10)
ECO_ROUTE_ALL        := 1
# Free sites on each side of every new or resized cell, so that the new
# cells close no neighbour's pin access. It did not prevent the DRT-1231 of
# run Q4, on a register with no changed cell within 4 um.
ECO_PADDING          := 1

# -----------------------------------------------------------------------------
# Leakage recovery on the routed database
# -----------------------------------------------------------------------------
# At SS an SLVT logic cell leaks over 40 times as much as its RVT twin
# (INVx1 30.7 nW against 0.7 nW). A swap keeps RECOVER_SETUP_MARGIN (ps) of
# setup slack at SS on the extracted routes. Cells named by RECOVER_KEEP
# belong to the clock tree and keep their Vt.
RECOVER_FROM_VT      := SL
# A cell that cannot take its RVT twin tries the LVT one, which leaks about
# a sixth of the SLVT cell at SS
RECOVER_TO_VT        := R L
# The check of each swap is about 0.6 ps optimistic (a 0 ps margin ended
# at -0.6 ps in run R5); the final stage times the result again
RECOVER_SETUP_MARGIN := 5
# Registers take their RVT twin where the paths they launch and capture keep
# the margin: an LVT register leaks about 25 nW at SS, its RVT twin 4 nW
RECOVER_FLOPS        := 1
RECOVER_FLOP_FROM_VT := L
RECOVER_FLOP_TO_VT   := R
RECOVER_KEEP         := ctree_*

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
RCX_RULES            := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS             := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY      := fakeram.*

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF_CORNERS      := ss tt ff
LIB_TYPICAL          := $(subst _SS_,_TT_,$(LIB_LOGIC) $(LIB_SEQ) $(LIB_CLOCK) $(LIB_RTL_CELLS) $(LIB_GATES) $(LIB_RECOVER))
# SPEF of each corner. The kit has one set of extraction rules, so the final
# stage writes the same parasitics for SS and FF, and TT is timed on them too.
HANDOFF_SPEF_ss      := ss
HANDOFF_SPEF_tt      := ss
HANDOFF_SPEF_ff      := ff
# The hand-off sessions take their own thread count, because THREADS enters
# the stamp of every stage and a new value on the command line would run the
# whole flow again
HANDOFF_THREADS      := 4
# Largest difference (ps) between a model's setup, hold or clock-to-output
# figure and flat timing of the netlist. Both come from the same timer and
# parasitics, so only the model's linear load tables differ (1.0 ps at SS in
# run R5). A driver on the clock pin, counted into the model, moves every
# figure by 8.5 to 10.3 ps at SS.
VIEW_TOLERANCE       := 2.0
