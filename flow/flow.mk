#===============================================================================
# flow.mk: dpe flow stages through ORFS, routed ECO and flow checks
#===============================================================================
# Up to placement, a stage reruns only when the content of its inputs changes:
# each keeps a sum file that is rewritten only when the sums differ. From the
# tree on, stages follow the dates of the files that they read.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/dpe/base
FLOW_ECO      = $(FLOW_WORK)/results/asap7/dpe/eco
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/dpe/base
FLOW_SUMS     = $(FLOW_WORK)/sums
FLOW_SOURCES ?= $(FLOW_ROOT)/signoff/dpe.power.toml
# The SRAM models in rtl/models are for simulation only. Synthesis takes the
# macros from their Liberty views as black boxes.
FLOW_RTL     ?= $(wildcard $(FLOW_ROOT)/rtl/*.v)

# The platform's config.mk sets these two after the design's config.mk, so
# they are given on the command line. Plain flops map to DFFHQN, which the scan
# swap needs. SLVT and RVT cells are kept out of synthesis and repair_design,
# and the timing repair hooks release SLVT alone.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R

FLOW_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_CORES)
FLOW_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
                WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(FLOW_CORES) \
                DPE_RTL='$(FLOW_RTL)' \
                DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                ADDER_MAP_FILE=

#-------------------------------------------------------------------------------
# Inputs of each stage
#-------------------------------------------------------------------------------
# A stage sees the ORFS variables that variables.yaml gives to it, to all
# stages or to none, because ORFS erases the others before the stage runs.
# Their values, as ORFS expands them, go into the stage's sum with its files.
FLOW_GLOBAL_VARS    = CORNERS SLOW_LIB_FILES FAST_LIB_FILES
FLOW_SYNTH_VARS     = $(FLOW_GLOBAL_VARS) DPE_RTL DPE_SYNTH_KEEP DPE_SYNTH_CARRY DPE_CARRY_MAP SYNTH_OPERATIONS_ARGS
FLOW_FLOORPLAN_VARS = $(FLOW_GLOBAL_VARS) DPE_FROZEN_DIE DPE_FROZEN_CORE DPE_UTILIZATION DPE_ASPECT DPE_CHANNEL \
                      DPE_PIN_LAYERS DPE_STRAPS
FLOW_PLACE_VARS     = $(FLOW_GLOBAL_VARS) DPE_SLVT_LIMIT DPE_CLONE DPE_SCAN_STITCH

flow_stage_vars = $(shell python3 -c "import yaml; \
    variables = yaml.safe_load(open('$(FLOW_HOME)/scripts/variables.yaml')); \
    print(' '.join(sorted(name for name, entry in variables.items() \
        if not entry.get('stages') or {'$(1)', 'All stages'} & set(entry['stages']))))")

FLOW_SYNTH_INPUTS = $(FLOW_RTL) \
                    $(FLOW_ROOT)/constraints/dpe.sdc \
                    $(FLOW_ROOT)/flow/synth_prepare.tcl \
                    $(FLOW_ROOT)/flow/synth_keep.tcl \
                    $(FLOW_ROOT)/flow/synth_carry.tcl \
                    $(FLOW_ROOT)/flow/lcu_brent_kung_cells.v \
                    $(FLOW_ROOT)/flow/lcu_kogge_stone_cells.v

FLOW_FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v \
                        $(FLOW_RESULTS)/1_synth.sdc \
                        $(FLOW_ROOT)/flow/outline.tcl \
                        $(FLOW_ROOT)/flow/outline_frozen.tcl \
                        $(FLOW_ROOT)/flow/floorplan.tcl \
                        $(FLOW_ROOT)/flow/scan_swap.tcl \
                        $(FLOW_ROOT)/flow/tapcell.tcl \
                        $(FLOW_ROOT)/flow/pdn.tcl \
                        $(FLOW_ROOT)/flow/power_straps.tcl

FLOW_PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb \
                    $(FLOW_RESULTS)/2_floorplan.sdc \
                    $(FLOW_ROOT)/flow/global_place.tcl \
                    $(FLOW_ROOT)/flow/global_placed.tcl \
                    $(FLOW_ROOT)/flow/clone_fanout.tcl \
                    $(FLOW_ROOT)/flow/scan_stitch.tcl \
                    $(FLOW_ROOT)/flow/resize.tcl \
                    $(FLOW_ROOT)/flow/detail_place.tcl

# $(1): files, $(2): ORFS stage, $(3): variables outside variables.yaml
define flow_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@$(FLOW_ORFS) $(addprefix print-,$(call flow_stage_vars,$(2)) $(3)) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Slow-corner Liberty files, for the checks and the ECO
FLOW_SLOW_LIBS = $(shell $(FLOW_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# Port registers clocked more than ECO_SKEW_LIMIT ps before the mean arrival at
# SS get a clock buffer in the ECO, 5 ps inside the limit of 50 ps
ECO_SKEW_LIMIT ?= 45

# Thread count of the ECO's detailed route, pinned to that of run R6E
ECO_ROUTE_CORES ?= 12

FLOW_TARGETS = synth floorplan place cts grt route final eco check-floorplan power-sources ir-drop

.PHONY: $(FLOW_TARGETS) flow-always

ifeq ($(FLOW_LOCKED),)

# One flow at a time in a build folder. Each target runs in a make of its own
# under a lock, so a second run waits and then finds its stages up to date.
$(FLOW_TARGETS):
	@mkdir -p $(FLOW_WORK)
	@flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_LOCKED=1 $@

else

synth:     $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb
cts:       $(FLOW_RESULTS)/4_cts.odb
grt:       $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_route.odb
final:     $(FLOW_RESULTS)/6_final.odb

flow-always:

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------
$(FLOW_SUMS)/synth.sum: flow-always
	$(call flow_sum,$(FLOW_SYNTH_INPUTS),synth,$(FLOW_SYNTH_VARS))

# Runs in rtl, where config.mk reads the sources by file name
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SUMS)/synth.sum
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) -C $(FLOW_ROOT)/rtl synth

#-------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan swap, taps and power grid
#-------------------------------------------------------------------------------
$(FLOW_SUMS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb flow-always
	$(call flow_sum,$(FLOW_FLOORPLAN_INPUTS),floorplan,$(FLOW_FLOORPLAN_VARS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.sum
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) do-floorplan

#-------------------------------------------------------------------------------
# Placement: global, resizing, detailed
#-------------------------------------------------------------------------------
$(FLOW_SUMS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow-always
	$(call flow_sum,$(FLOW_PLACE_INPUTS),place,$(FLOW_PLACE_VARS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_SUMS)/place.sum
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place

#-------------------------------------------------------------------------------
# Clock tree, routing and finish
#-------------------------------------------------------------------------------
FLOW_CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb \
                  $(FLOW_ROOT)/flow/clock_tree.tcl \
                  $(FLOW_ROOT)/flow/clock_tree_repair.tcl

# From the placed database on, each stage runs on the file of the stage
# before, so that a change in the stage scripts does not resynthesize.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_CTS_INPUTS)
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-cts

# Global route is a target of its own, so that a run is judged there before
# detailed routing starts.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/global_route.tcl
	$(FLOW_ORFS) clean_route
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds

#-------------------------------------------------------------------------------
# Timing ECO on the routed database
#-------------------------------------------------------------------------------
# The ECO writes the fill stage of its own variant, and the stock final report
# and GDS steps of that variant follow.
eco: $(FLOW_ECO)/6_final.odb

$(FLOW_ECO)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_apply.tcl \
                          $(FLOW_ROOT)/flow/eco_route.tcl $(FLOW_ROOT)/constraints/dpe.sdc \
                          $(FLOW_ROOT)/scripts/port_skew.tcl
	rm -rf $(FLOW_ECO) $(FLOW_WORK)/logs/asap7/dpe/eco $(FLOW_WORK)/reports/asap7/dpe/eco
	mkdir -p $(FLOW_ECO)
	cp $(FLOW_ROOT)/constraints/dpe.sdc $(FLOW_ECO)/eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO)/6_1_fill.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_ECO)/eco_start.spef LIBS="$(FLOW_SLOW_LIBS)" \
	  EARLY_FILE=$(FLOW_ECO)/eco_early_ports.txt EARLY_LIMIT=$(ECO_SKEW_LIMIT) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/port_skew.tcl > $(FLOW_WORK)/logs/asap7/dpe/eco/6_eco_port_skew.log
	tail -n 6 $(FLOW_WORK)/logs/asap7/dpe/eco/6_eco_port_skew.log
	$(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply
	$(FLOW_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route
	test -f $@

$(FLOW_ECO)/6_final.odb: $(FLOW_ECO)/6_1_fill.odb
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=eco do-gds

#-------------------------------------------------------------------------------
# Checks and generated files
#-------------------------------------------------------------------------------
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	PLACED_DB=$< SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb SETTINGS=$(FLOW_ROOT)/flow/config.mk \
	$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

power-sources: $(FLOW_SOURCES)

$(FLOW_SOURCES): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_ROOT)/flow/power_straps.tcl \
                 $(FLOW_ROOT)/scripts/power_sources.tcl
	FLOORPLAN_DB=$< STRAPS=$(FLOW_ROOT)/flow/power_straps.tcl OUT=$@ \
	$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/power_sources.tcl

ir-drop: $(FLOW_RESULTS)/3_place.odb $(FLOW_SOURCES)
	PLACED_DB=$< SDC=$(FLOW_ROOT)/constraints/dpe.sdc LIMITS=$(FLOW_ROOT)/signoff/dpe.limits.toml \
	SOURCES=$(FLOW_SOURCES) REPORT=$(FLOW_REPORTS)/3_ir_drop.rpt \
	$(FLOW_OPENROAD) $(FLOW_ROOT)/flow/ir_drop.tcl

endif
