# ============================================================================
# config.mk  Flow settings of the block
# ============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = dowagiac_hdr
export DESIGN_NICKNAME  = dowagiac_hdr

# The netlist comes from the synthesis step of the top-level Makefile.
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/flow/synth/dowagiac_hdr.synth.v
export SDC_FILE            ?= $(ROOT_DIR)/constraints/dowagiac_hdr.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list later, so this one is an override. The
# flops without a scan twin (DFFHQx4, DFFLQx4) and the scan flops themselves
# stay out of repair, because the scan swap owns them. Flops stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                                 DFFASRHQN* ASYNC_DFF* DHL* DLL* \
                                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is derived from the netlist in the outline hook, which sets
# DIE_AREA and CORE_AREA before the floorplan is initialized.
export FLOORPLAN_UTILIZATION  = 0.56
export FLOORPLAN_ASPECT       = 0.75
export FLOORPLAN_CORE_MARGIN  = 2.16

# Outline fixed at RTL freeze: 183 steps of 1.08 x 0.81 um give the die of
# 197.64 x 148.23 um that the frozen netlist derived at 56%.
export FLOORPLAN_FROZEN_STEP  = 183

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_HALO        = 2.0
export MACRO_CHANNEL     = 10.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO  = $(MACRO_HALO) $(MACRO_HALO)

export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.64
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export SCAN_CHAINS           = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/scan_enable.tcl

# Spare clusters, created in the stitch hook before the chains. Every script
# that walks the scan flops leaves out the names that match the rule.
export SPARE_NAME_PATTERN = spare_c*
export SPARE_COLUMNS      = 7
export SPARE_ROWS         = 4
export SPARE_REACH        = 26

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree from clk to every flop, clock gate and SRAM. The tree builder
# sizes its buffers by load, which behind the clock gates keeps the tree's
# skew and power down. The layout tool's own tree options (CTS_TOOL_OPTIONS)
# come from the tool layer.
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                      $(CTS_TOOL_OPTIONS)

export PRE_CTS_TCL  = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Each SRAM has a clock buffer of its own, hung this many tree levels above
# its nearest leaf, which clocks it about 40 ps before the earliest flop at
# SS, within the skew limit (specification 7.1).
export SRAM_CLOCK_BUFFER  = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEVELS ?= 1

# Chains ordered again by clock leaf once the tree stands
export SCAN_REORDER ?= 1

# Port budgets follow the built tree, so the constraints are read again and
# timing is repaired in the hook rather than in the stage itself.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(ROOT_DIR)/constraints/dowagiac_hdr.layout.sdc

# Margins in ps, derived in specification 7.1. The SRAM inputs carry their
# own 50 ps hold in Liberty, and their long nets an early derate in the
# layout constraints.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export SKIP_REPORT_METRICS          = 0
