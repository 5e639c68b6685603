# ============================================================================
# config.mk: ORFS settings for bedstraw_pde on IHP SG13G2
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = bedstraw_pde
export DESIGN_NICKNAME = bedstraw_pde
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/bedstraw_pde_flow.sdc

# The timing hook reads the SDC again after the tree is built, when the flow
# has already dropped SDC_FILE from its environment.
export FLOW_SDC_FILE      = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# Repair sees both sign-off corners. The SRAM has no -40 C view, so its
# -55 C view stands in at the fast corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Hierarchy is kept so that regions and checks find each unit by its
# instance name.
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7040

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the clock-gated design (specification section 12.1)
#   placed standard cells     1,032,992 um2 (run 24, scan flops and
#                             placement repair included)
#   macros                    9 x 784.48 x 118.78 um     =   838,625 um2
#   core at 52 %              (1,032,992 + 838,625) / 0.52 = 3,599,263 um2
#   core width                kept from release 1.1      =   4153.44 um
#   core height               3,599,263 / 4153.44 = 229.3 rows, taken
#                             as 230 rows of 3.78 um     =    869.40 um
#   die                       core + 10.08 um (x), 3.78 um (y) each side
#                                                        = 4173.60 x 876.96 um
#                                                        = 3,660,080 um2, 4.76:1
# The area is taken out of the channel's height. The macro rows, their gaps
# and keep-outs stay as they are, and the row count stays even, since an odd
# count flips the rows beside the north macros' pin edges (FLW-0902).
CORE_WIDTH    = 4153.44
CORE_HEIGHT  ?= 869.40
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 3.78

export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", \
    $(CORE_MARGIN_X), $(CORE_MARGIN_Y), \
    $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA  = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", \
    $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')

export MAKE_TRACKS         = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/fastroute.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/keep.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan.tcl
export IO_CONSTRAINTS      = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# ABC's buffers are dropped and repair buffers the netlist afresh.
export REMOVE_ABC_BUFFERS  = 1

# Repair keeps capacitance a fifth under each pin's limit, because the
# extracted wires of the SRAM outputs came out 30 % above the estimate.
export CAP_MARGIN          = 20

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Timing-driven global placement crashes in its rebuffering (RSZ-2008, "wire
# step options empty") on the high-fanout reset nets once regions exist, so
# placement is wirelength-driven and repair buffers those nets afterwards.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export CTS_BUF_LIST           = sg13g2_buf_8
export CTS_SINK_BUFFER        = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair on extracted parasitics after detailed routing. The route stage
# drops RCX_RULES from its environment, hence the project's own variable.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_repair.tcl
export ROUTE_RCX_RULES       = $(RCX_RULES)

# Fill after routing uses filler cells only, since decap cells added then
# can break spacing to the wires.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
