# ==============================================================================
# settings.mk
# Kit views and flow settings by stage
# ==============================================================================

# LEVEL picks the block: lle_port, or the derivative lle_port_d8 with eight
# entries in each lane buffer. Both are built by the same scripts from the
# same RTL, and a level's own figures stand in flow/levels.
LEVEL        ?= lle_port
DESIGN_TOP   := $(LEVEL)
BUILD_DIR    := build/$(DESIGN_TOP)
LEVEL_TAG    := $(patsubst lle_port%,%,$(LEVEL))
DESIGN_FILE  := $(if $(LEVEL_TAG),designs/$(LEVEL).json,design.json)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The file list and the macros that name the level come from its design
# file, with the package first
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
endif
RTL_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("$(DESIGN_FILE)")).get("defines") or {}; \
  print(" ".join(f"{name}={value}" for name, value in defines.items()))')
SDC_FUNC  := constraints/lle_port_func.sdc
SDC_SHIFT := constraints/lle_port_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_SDC_DIR := /opt/signoff

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner in three threshold flavours. The SRAM view comes last because
# the first file sets the time unit.
VT_TAGS        := L R SL
CELL_GROUPS    := AO INVBUF OA SEQ SIMPLE
LIB_FILES_SLOW := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),\
                    $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))) \
                  $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS        := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF      := $(LEF_DIR)/fakeram_256x64.lef
MAKE_TRACKS    := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Fast and typical corners for the stages behind the tree and the reports.
# The SRAM has one view, which serves every corner. The fast simple cells
# come in two releases, and the older one is taken.
LIB_FILES_FAST    := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),\
                       $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_2*.lib*))))) \
                     $(LIB_DIR)/fakeram_256x64.lib
LIB_FILES_TYPICAL := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),\
                       $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*))))) \
                     $(LIB_DIR)/fakeram_256x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, clock gates and the
# weakest sizes stay out of synthesis
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline and the pins' pitch are the level's, in flow/levels
include flow/levels/$(LEVEL).mk

PLACE_SITE             := asap7sc7p5t
CORE_UTILIZATION       := 53
CORE_UTILIZATION_RANGE := 1
CORE_UTILIZATION_LIMIT := 65
CORE_MARGIN            := 1.08
SRAM_CHANNEL_MIN       := 10.0
SRAM_HALO              := 1.0
REPLAY_SRAM_KEY        := replay
SCRIPT_SRAM_KEY        := script
TAP_CELL               := TAPCELL_ASAP7_75t_R
TAP_DISTANCE           := 25
PIN_LAYER_VERTICAL     := M5
PIN_LAYER_HORIZONTAL   := M4
REGION_UTILIZATION     := 60
LANE_INSTANCE_PREFIXES := g_lane_rx[LANE]. g_lane_tx[LANE]. g_lane_reset[LANE]. g_rx_clk_mux[LANE].
# Each lane's framing unit feeds the merge and is placed with the core
LANE_CORE_PARTS        := .u_frame.
LANE_GATE_PASSES       := 3
MIN_ROUTING_LAYER      := M2
MAX_ROUTING_LAYER      := M7

# Routing channel under the notch floor for the routes that turn the notch
# corner, starting left of the corner, and a soft keep-out in the upper
# block's corner (um)
CAPTURE_CHANNEL_REACH  := 12.0
CAPTURE_CHANNEL_HEIGHT := 15.0
CAPTURE_CORNER_KEEPOUT := 2.2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

CORE_CHAINS     := 16
SCAN_EXCLUDE    := .u_stage
CHAIN_BALANCE   := 10

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Spare groups for metal-only changes, one a tile of at most the reach (um)
# on a side wherever a unit has registers. Legalization and the later
# repairs move registers a little from their global placement, so the
# spare stage holds them within the reach less the margin. Each gate kind
# is name:cell:count. Units are found by their instance prefixes, with
# LANE for the lane number.
SPARE_PREFIX    := spare_
SPARE_REACH     := 20
SPARE_MARGIN    := 1
SPARE_GATES     := inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1 nand2:NAND2x1_ASAP7_75t_R:3 \
                   nor2:NOR2x1_ASAP7_75t_R:2 aoi21:AOI21x1_ASAP7_75t_R:1 oai21:OAI21x1_ASAP7_75t_R:1 \
                   xor2:XOR2x2_ASAP7_75t_R:2 aoi22:AOI22x1_ASAP7_75t_R:1
SPARE_FLOP      := DFFASRHQNx1_ASAP7_75t_R
SPARE_TIE_HIGH  := TIEHIx1_ASAP7_75t_L
SPARE_TIE_LOW   := TIELOx1_ASAP7_75t_L
SPARE_UNITS     := lane_rx:g_lane_rx[LANE]. rx_merge:u_rx_merge. flit_rx:u_flit_rx. link_ctrl:u_link_ctrl. \
                   script_seq:u_script_seq. flit_tx:u_flit_tx. lane_tx:g_lane_tx[LANE]. apb_regs:u_apb_regs.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The routability pass swells cells until the routing demand it estimates
# is at 90% of capacity, which leaves the router room for its detours. The
# density target leaves the flit receive logic at the top of the bottom bar
# room for its vertical routes into the upper block (run record r10).
PLACE_DENSITY        := 0.62
PLACE_ROUTING_TARGET := 0.9

# Density of the channel between the script and replay SRAM pairs on the
# left, and how far it reaches left of the script pair's right edge (um)
LEFT_CHANNEL_DENSITY := 45
LEFT_CHANNEL_REACH   := 4.6

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate's registers are split in two while the medians of the two parts
# lie more than the distance apart (um, along x and y), and each part gets
# a copy of the gate. On the flit receive beats this splits the upper
# block from the bottom bar and nothing more. Gates and copies take the
# cell given, or keep their own where it is empty.
CLOCK_GATE_CLOCK       := core_clk
CLOCK_GATE_APART       := 60
CLOCK_GATE_LEAST_SINKS := 16
CLOCK_GATE_CELL        := ICGx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built on clock wires estimated on M5, whose resistance is a
# third of the platform's clock default. Low-threshold buffers keep the
# insertion delay under its limit. Skew is bounded to half the target so
# routing keeps a reserve. The test clock balance mixes a low and a regular
# threshold buffer, whose delays scale differently between corners. The
# pclk port and each SRAM clock get a strong buffer of their own.
CLOCK_WIRE_LAYER   := M5
CLOCK_BUFFERS      := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CLOCK_MAX_SKEW     := 40
SETUP_MARGIN       := 10
HOLD_MARGIN        := 10
PORT_BUFFER        := BUFx2_ASAP7_75t_R
TEST_CLOCK_BUFFERS := BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
TEST_CLOCK_PORT_BUFFER := BUFx16f_ASAP7_75t_L
SRAM_CLOCK_BUFFER  := BUFx12f_ASAP7_75t_L

# The test clock balance keeps each class of crossing hold buffers that it
# estimates to this share (%) of the class's count in the hold reference
# table, ahead of the least total, and a class with none in the table a
# guard (ps) above the hold margin
HOLD_BUDGET_SHARE  := 85
HOLD_BALANCE_GUARD := 10

# The level file sets HOLD_BALANCE_STEP, the repair's delay cell in delays of
# the regular balance buffer, with which the balance counts a class's cells
# in place of its endpoints (0 counts endpoints), and BALANCE_AFTER_SETUP_REPAIR,
# which runs the tree stage's setup repair ahead of the balance (0 runs it
# after), and BALANCE_BACKOFF, which takes back a domain's last balance
# buffers while that brings the classes over their budgets down (0 keeps
# them).

# ------------------------------------------------------------------------------
# Lane clocks
# ------------------------------------------------------------------------------

# Each lane's tree is a root buffer beside its test-clock mux and a leaf
# buffer for every cluster of about 30 sinks, both in the fastest flavour
LANE_ROOT_BUFFER  := BUFx16f_ASAP7_75t_SL
LANE_LEAF_BUFFER  := BUFx6f_ASAP7_75t_SL
LANE_CLUSTER_SIZE := 30

# Delay cells for hold repair, smallest first, and the reserve over the hold
# margin that the PIPE inputs keep for the clock wires of routing (ps)
HOLD_DELAY_CELLS  := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LANE_HOLD_RESERVE := 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Fillers, decap cells among them, go in ahead of detailed routing.
# Global routing keeps a fifth of the tracks in reserve on M2 and M3,
# which carry the cell pins, and a tenth from M4 up, where the reserve
# serves only vias and detours. With a quarter and 15%, a few horizontal
# edges near the notch floor and the left SRAMs were left one or two
# tracks short, and detailed routing cleared eight such edges with no
# violation (run record r16).
ROUTE_THREADS            := 8
ROUTE_OVERFLOW_LIMIT     ?= 0
CLOCK_MIN_LAYER          := M4
ROUTE_LAYER_ADJUST       := 0.2
ROUTE_UPPER_LAYER        := M4
ROUTE_UPPER_LAYER_ADJUST := 0.1
ANTENNA_ITERATIONS       := 5
ANTENNA_RATIO_MARGIN     := 30
FILL_CELLS               := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                              DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                              DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# The GDS merge and the pictures run in a Python that has the klayout module
PYTHON_EXE      ?= python3
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_256x64
PICTURE_WIDTH   := 800

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

INSERTION_LIMIT   := 350
SKEW_LIMIT        := 80
SLVT_SHARE_LIMIT  := 28
GRAY_DELAY_LIMIT  := 600
GRAY_SPREAD_LIMIT := 100

# Bound on each Gray pointer bit in the layout's timing, where sign-off
# reads the constraints' 600 ps (ps)
POINTER_DELAY_BOUND := 110

# Hold buffers against release 1.1 (run r15): the PIPE inputs keep a third
# of r15's 2,547 buffers, and no other class grows past its r15 count in
# the reference table. The placed cells' limit is the level's.
HOLD_REFERENCE     := runs/hold_classes_r15.csv
HOLD_PIPE_LIMIT    := 850

export DESIGN_TOP RTL_FILES RTL_DEFINES LEFT_PIN_HEIGHT SDC_FUNC SDC_SHIFT SIGNOFF_SDC_DIR LIB_FILES_SLOW TECH_LEF SC_LEFS MACRO_LEF
export MAKE_TRACKS DONT_USE_CELLS PLATFORM_DIR PLACE_SITE CORE_UTILIZATION CORE_UTILIZATION_LIMIT CORE_MARGIN
export DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y CORE_UTILIZATION_RANGE CAPTURE_CHANNEL_REACH CAPTURE_CHANNEL_HEIGHT
export CAPTURE_CORNER_KEEPOUT
export SRAM_CHANNEL_MIN SRAM_HALO REPLAY_SRAM_KEY SCRIPT_SRAM_KEY TAP_CELL TAP_DISTANCE PIN_LAYER_VERTICAL
export PIN_LAYER_HORIZONTAL PIN_PITCH LEFT_PIN_TABLE REGION_UTILIZATION LANE_INSTANCE_PREFIXES LANE_CORE_PARTS LANE_GATE_PASSES MIN_ROUTING_LAYER
export MAX_ROUTING_LAYER CORE_CHAINS SCAN_EXCLUDE CHAIN_BALANCE PLACE_DENSITY PLACE_ROUTING_TARGET
export LEFT_CHANNEL_DENSITY LEFT_CHANNEL_REACH
export LIB_FILES_FAST LIB_FILES_TYPICAL CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_MAX_SKEW SETUP_MARGIN HOLD_MARGIN
export PORT_BUFFER TEST_CLOCK_BUFFERS TEST_CLOCK_PORT_BUFFER SRAM_CLOCK_BUFFER ROUTE_THREADS CLOCK_MIN_LAYER
export ROUTE_LAYER_ADJUST ROUTE_OVERFLOW_LIMIT ANTENNA_ITERATIONS ROUTE_UPPER_LAYER ROUTE_UPPER_LAYER_ADJUST
export AREA_RECOVERY HOLD_BALANCE_STEP BALANCE_AFTER_SETUP_REPAIR BALANCE_BACKOFF ANTENNA_RATIO_MARGIN FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY PICTURE_WIDTH
export LANE_ROOT_BUFFER LANE_LEAF_BUFFER LANE_CLUSTER_SIZE HOLD_DELAY_CELLS LANE_HOLD_RESERVE
export INSERTION_LIMIT SKEW_LIMIT SLVT_SHARE_LIMIT GRAY_DELAY_LIMIT GRAY_SPREAD_LIMIT POINTER_DELAY_BOUND PYTHON_EXE
export HOLD_REFERENCE HOLD_PIPE_LIMIT PLACED_CELLS_LIMIT HOLD_BUDGET_SHARE HOLD_BALANCE_GUARD
export SPARE_PREFIX SPARE_REACH SPARE_MARGIN SPARE_GATES SPARE_FLOP SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_UNITS
export CLOCK_GATE_CLOCK CLOCK_GATE_APART CLOCK_GATE_LEAST_SINKS CLOCK_GATE_CELL
