#===============================================================================
# config.mk: ORFS settings for the dpe block
#===============================================================================

DPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DPE_FLOW := $(DPE_ROOT)/flow

export DESIGN_NAME     = dpe
export DESIGN_NICKNAME = dpe
export PLATFORM        = asap7

#-------------------------------------------------------------------------------
# Sources
#-------------------------------------------------------------------------------
# The SRAM models in rtl/models are for simulation only. Synthesis takes the
# macros from their Liberty views as black boxes.
DPE_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
DPE_RTL   ?= $(wildcard $(DPE_ROOT)/rtl/*.v)

# Yosys names the wires of an inlined function after the source file as read,
# folder included. flow.mk runs synthesis in rtl, and the sources are read by
# file name alone, so that the netlist does not depend on the checkout folder.
export VERILOG_FILES    = $(notdir $(DPE_RTL))
export SYNTH_BLACKBOXES = $(DPE_MACROS)
export SDC_FILE         = $(DPE_ROOT)/constraints/dpe.sdc
# SDC_FILE is gone after synthesis, so later stages read the SDC under this name.
export DPE_SDC          = $(SDC_FILE)

export ADDITIONAL_LEFS = $(foreach macro,$(DPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPE_MACROS),$(LIB_DIR)/$(macro).lib)

#-------------------------------------------------------------------------------
# Libraries and corners
#-------------------------------------------------------------------------------
# LVT comes first, so ties, hold buffers and flops are LVT. RVT is loaded for
# the port driver of the SDC and the clock gates of the RTL only, and every
# other RVT cell is excluded in flow.mk.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# The adders on the worst paths, named in synth_carry.tcl, get a Brent-Kung
# carry tree of cells, which ABC keeps.
export SYNTH_CANONICALIZE_TCL = $(DPE_FLOW)/synth_prepare.tcl
export DPE_SYNTH_KEEP         = $(DPE_FLOW)/synth_keep.tcl
export DPE_SYNTH_CARRY        = $(DPE_FLOW)/synth_carry.tcl
export DPE_CARRY_MAP          = $(DPE_FLOW)/lcu_brent_kung_cells.v

# Trial R7, off by default: every other $lcu as a Kogge-Stone tree of cells
DPE_CARRY_CELLS ?= 0
ifeq ($(DPE_CARRY_CELLS),1)
export SYNTH_OPERATIONS_ARGS = -extra-map $(DPE_FLOW)/lcu_kogge_stone_cells.v
endif

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------
# The die and core are those of RTL freeze. With DPE_OUTLINE=area,
# outline.tcl sizes them from the synthesized area instead. The pin channel is
# 10.8 um of rows beyond the 2.16 um row halo.
DPE_OUTLINE ?= frozen
export DPE_FROZEN_DIE  = 0.000 0.000 187.326 125.280
export DPE_FROZEN_CORE = 3.240 2.160 184.086 123.120
export DPE_UTILIZATION = 56
export DPE_ASPECT      = 1.5
export DPE_CHANNEL     = 12.96

ifeq ($(DPE_OUTLINE),area)
export PRE_FLOORPLAN_TCL  = $(DPE_FLOW)/outline.tcl
else
export PRE_FLOORPLAN_TCL  = $(DPE_FLOW)/outline_frozen.tcl
endif
export FOOTPRINT_TCL      = $(DPE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DPE_FLOW)/scan_swap.tcl
export TAPCELL_TCL        = $(DPE_FLOW)/tapcell.tcl
export PDN_TCL            = $(DPE_FLOW)/pdn.tcl
export DPE_STRAPS         = $(DPE_FLOW)/power_straps.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Pins of the east and west edges, then of the north and south edges
export DPE_PIN_LAYERS = M4 M5

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL  = $(DPE_FLOW)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DPE_FLOW)/global_placed.tcl
export DPE_CLONE             = $(DPE_FLOW)/clone_fanout.tcl
export DPE_SCAN_STITCH       = $(DPE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(DPE_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(DPE_FLOW)/detail_place.tcl

# The hold margin covers the gap between the flow's estimate after global
# route and sign-off's extraction. In R3, 99.9% of the register paths at FF
# lay within 12.5 ps of it, and 3.5 ps are kept on top.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 16
export DPE_SLVT_LIMIT     = 32

#-------------------------------------------------------------------------------
# Clock tree
#-------------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DPE_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(DPE_FLOW)/clock_tree_repair.tcl
export CTS_BUF_DISTANCE       = 60

#-------------------------------------------------------------------------------
# Routing and finish
#-------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(DPE_FLOW)/global_route.tcl
export SKIP_REPORT_METRICS = 1

# The fakeram macros are abstracts with no layout, so the GDS keeps them as
# empty cells, which sign-off treats as black boxes.
export GDS_ALLOW_EMPTY = fakeram.*
