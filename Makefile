#===============================================================================
# Makefile: model, bench, flow and sign-off of the dpe block
#===============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CONFIG   = signoff/dpe.toml
SIGNOFF  = signoff run $(CONFIG) -j $(THREADS)

.PHONY: all model-test cases cases-check bench mutants coverage early ci \
        own-checks carry-equiv reset-x reset-paths latency clone-list fanout vt-mix scan-shift port-skew clock-report picture picture-units picture-clock signoff views views-slow views-fast views-probes clean-build

all: bench

#-------------------------------------------------------------------------------
# Reference model and vectors
#-------------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be exactly what the model generates.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

#-------------------------------------------------------------------------------
# Bench and sign-off groups
#-------------------------------------------------------------------------------
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

#-------------------------------------------------------------------------------
# Own checks: four-state reset simulation
#-------------------------------------------------------------------------------
ASAP7_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

reset-x:
	mkdir -p build/reset_x
	iverilog -g2005 -o build/reset_x/sim -s reset_x_tb tb/reset_x_tb.v \
	  $(wildcard rtl/*.v) $(wildcard rtl/models/*.v) $(ASAP7_SEQ_MODEL) 2> build/reset_x/build.log
	vvp -n build/reset_x/sim | tee build/reset_x/run.log
	grep -qx "RESET X PASS" build/reset_x/run.log

#-------------------------------------------------------------------------------
# Own checks: reset paths into the AHB request registers
#-------------------------------------------------------------------------------
# Paths from hresetn and the u_reset_ahb synchronizer to the request and hold
# registers must pass a flop, in the RTL, the synthesized netlist and the
# routed database. A level named in RESET_PATHS_LEVELS whose netlist is missing
# fails; leave the level out to skip it.
RESET_PATHS_RTL    ?= rtl
RESET_PATHS_LEVELS ?= rtl synth routed
RESET_PATHS_LEFS    = $(shell $(FLOW_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')

reset-paths:
	@$(if $(filter rtl,$(RESET_PATHS_LEVELS)),echo "reset-paths: RTL in $(RESET_PATHS_RTL)"; \
	  $(call own_check,reset_cone,RTL=$(RESET_PATHS_RTL) LIBS="$(FLOW_SLOW_LIBS)" yosys -q -c scripts/reset_cone.tcl), \
	  echo "reset-paths: RTL not checked")
	@$(if $(filter synth,$(RESET_PATHS_LEVELS)),echo "reset-paths: netlist $(FLOW_RESULTS)/1_2_yosys.v"; \
	  test -f $(FLOW_RESULTS)/1_2_yosys.v || { echo "reset-paths: FAIL: no synthesized netlist"; exit 1; }; \
	  $(call own_check,reset_paths_synth,NETLIST=$(FLOW_RESULTS)/1_2_yosys.v LEFS="$(RESET_PATHS_LEFS)" \
	    LIBS="$(FLOW_SLOW_LIBS)" $(OPENROAD) -threads 2 scripts/reset_paths.tcl), \
	  echo "reset-paths: synthesized netlist not checked")
	@$(if $(filter routed,$(RESET_PATHS_LEVELS)),echo "reset-paths: database $(FLOW_ECO)/6_final.odb"; \
	  test -f $(FLOW_ECO)/6_final.odb || { echo "reset-paths: FAIL: no routed database"; exit 1; }; \
	  $(call own_check,reset_paths_routed,DB=$(FLOW_ECO)/6_final.odb LIBS="$(FLOW_SLOW_LIBS)" \
	    $(OPENROAD) -threads 2 scripts/reset_paths.tcl), \
	  echo "reset-paths: routed database not checked")

#-------------------------------------------------------------------------------
# Own checks on the placed or routed database
#-------------------------------------------------------------------------------
# A failing check whose key stands in signoff/pending is reported as open and
# does not stop the target. Any other failure does.
CHECK_DB  ?= $(FLOW_RESULTS)/3_place.odb
OPENROAD  = openroad -exit -no_init -no_splash
own_check = mkdir -p build/checks; \
	if $(2) > build/checks/$(1).log 2>&1; then tail -n 1 build/checks/$(1).log; \
	elif grep -q '^$(1) ' signoff/pending 2>/dev/null; then \
	  echo "$(1): OPEN, listed in signoff/pending"; tail -n 1 build/checks/$(1).log; \
	else cat build/checks/$(1).log; exit 1; fi

# The workload log of the bench, from 'make bench' or from the full sign-off
LATENCY_LOG ?= build/signoff/bench/bench/run.test=workload.log

latency:
	@$(call own_check,latency,scripts/latency.sh $(LATENCY_LOG))

# Clone list of CHECK_DB. Its slack is read with the sign-off SPEF of SS when
# CLONE_SPEF names one, and with parasitics estimated from placement otherwise.
CLONE_SPEF ?=
CLONE_RUN  ?=
SLOW_LIBS   = $(FLOW_SLOW_LIBS)

clone-list:
	@$(call own_check,clone_list,DB=$(CHECK_DB) SPEF=$(CLONE_SPEF) RUN="$(CLONE_RUN)" LIBS="$(SLOW_LIBS)" \
	  LIST=build/checks/clones.txt $(OPENROAD) -threads 4 scripts/clone_list.tcl)

fanout: clone-list
	@$(call own_check,fanout,DB=$(CHECK_DB) CLONES=build/checks/clones.txt REPORT=build/checks/fanout.txt \
	  $(OPENROAD) scripts/fanout_report.tcl)

# Port register arrivals by interface group, for the run records
port-skew:
	mkdir -p build/checks
	DB=$(CHECK_DB) SPEF=$(CLONE_SPEF) LIBS="$(SLOW_LIBS)" $(OPENROAD) -threads 4 scripts/port_skew.tcl \
	  > build/checks/port_skew.txt
	tail -n 6 build/checks/port_skew.txt

# Clock arrival, tree cells and clock power, for the run records
CLOCK_POWER ?= build/signoff/dpe/power/instances.tsv

clock-report:
	mkdir -p build/checks
	DB=$(CHECK_DB) SPEF=$(CLONE_SPEF) POWER=$(CLOCK_POWER) LIBS="$(SLOW_LIBS)" $(OPENROAD) -threads 4 \
	  scripts/clock_report.tcl > build/checks/clock_report.txt
	grep -v '^\[' build/checks/clock_report.txt | tail -n 40

vt-mix:
	@$(call own_check,vt_mix,DB=$(CHECK_DB) $(OPENROAD) scripts/vt_mix.tcl)

# Shift through every chain of the netlist of CHECK_DB, in Icarus
scan-shift:
	@$(call own_check,scan_shift,scripts/scan_shift.sh $(CHECK_DB))

own-checks: reset-x reset-paths latency fanout vt-mix scan-shift

# The carry trees of synthesis against the stock adder map: a width sweep and
# the lane with its selected adders, in Yosys
CARRY_MAP ?= flow/lcu_brent_kung_cells.v

carry-equiv:
	@$(call own_check,carry_equiv,MAP=$(CARRY_MAP) KEEP=flow/synth_keep.tcl CARRY=flow/synth_carry.tcl \
	  LIBS="$(filter %_LVT_SS_nldm_211120.lib.gz,$(FLOW_SLOW_LIBS))" LANE=rtl/dpe_lane.v \
	  WORK=build/checks/carry_equiv yosys -q -c scripts/carry_equiv.tcl)

# Layout picture for the run records; needs xvfb-run (Debian xvfb)
PICTURE_DB ?= $(CHECK_DB)
picture:
	mkdir -p build/checks
	DB=$(PICTURE_DB) IMAGE=build/checks/layout_full.png xvfb-run -a $(OPENROAD) scripts/picture.tcl
	convert build/checks/layout_full.png -resize 900x build/checks/layout.png

# Layout picture with the cells coloured by top-level unit; needs convert
picture-units:
	@$(call own_check,picture_units,DB=$(PICTURE_DB) IMAGE=build/checks/layout_units.png \
	  $(OPENROAD) -threads 4 scripts/picture_units.tcl)

# Clock trees of clk and hclk over the floorplan, by driver depth; needs convert
picture-clock:
	@$(call own_check,picture_clock,DB=$(PICTURE_DB) IMAGE=build/checks/clock_tree.png \
	  $(OPENROAD) scripts/picture_clock.tcl)

#-------------------------------------------------------------------------------
# Flow
#-------------------------------------------------------------------------------
include flow/flow.mk

#-------------------------------------------------------------------------------
# Hand-off views and the full sign-off
#-------------------------------------------------------------------------------
# Views of the routed database VIEWS_DB, each read back once. Every timing
# view is written in a session of its own corner, since with both corners
# loaded the fast view gets the slow clock-to-output. ASAP7 has one set of
# extraction rules, so the three SPEF files are one extraction.
VIEWS         ?= build/views
VIEWS_DB      ?= $(FLOW_ECO)/6_final.odb
VIEWS_OBS      = M1 M2 M3 M4 M5 M6 M7
VIEWS_WORK     = $(VIEWS)/work
VIEWS_OPENROAD = $(OPENROAD) -threads 4
VIEWS_STA      = sta -no_init -no_splash -exit
views_print    = $(shell $(FLOW_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')
views_step     = $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(1).log; exit 1; }

# $(1): corner of the timing views, $(2): its ORFS library list, $(3): its SPEF
define views_corner
	scripts/views_liberty.sh $(VIEWS_WORK)/$(1) $(call views_print,$(2)) > $(VIEWS_WORK)/$(1).libs
	for mode in func shift; do \
	  $(call views_step,sdc_$${mode}_$(1),DB=$(VIEWS_DB) LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	    SPEF=$(VIEWS)/dpe_$(3).spef SDC=constraints/dpe.sdc MODE=$$mode CORNER=$(1) \
	    OUT=$(VIEWS)/dpe_$${mode}_$(1).sdc SLACKS=$(VIEWS_WORK)/project_$${mode}_$(1).tsv \
	    $(VIEWS_OPENROAD) scripts/views_sdc.tcl); \
	done
	$(call views_step,flat_$(1),DB=$(VIEWS_DB) LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	  SPEF=$(VIEWS)/dpe_$(3).spef SDC=$(VIEWS)/dpe_func_$(1).sdc SLACKS=$(VIEWS_WORK)/flat_$(1).tsv \
	  $(VIEWS_OPENROAD) scripts/views_flat.tcl)
	$(call views_step,timing_$(1),DB=$(VIEWS_DB) LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	  SPEF=$(VIEWS)/dpe_$(3).spef SDC=$(VIEWS)/dpe_func_$(1).sdc CORNER=$(1) \
	  WRAPPER=$(VIEWS_WORK)/dpe_wrapper.v WORK=$(VIEWS_WORK)/$(1) \
	  LATE=$(VIEWS)/dpe_$(1)_late.lib EARLY=$(VIEWS)/dpe_$(1)_early.lib \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl)
	$(call views_step,compare_$(1),WRAPPER=$(VIEWS_WORK)/dpe_wrapper.v LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	  LATE=$(VIEWS)/dpe_$(1)_late.lib EARLY=$(VIEWS)/dpe_$(1)_early.lib SDC=$(VIEWS)/dpe_func_$(1).sdc \
	  FLAT=$(VIEWS_WORK)/flat_$(1).tsv PROJECT=$(VIEWS_WORK)/project_func_$(1).tsv \
	  SLACKS=$(VIEWS_WORK)/model_$(1).tsv OUT=$(VIEWS)/compare_$(1).txt $(VIEWS_STA) scripts/views_compare.tcl)
	for mode in func shift; do \
	  $(call views_step,sdc_check_$${mode}_$(1),SDC=$(VIEWS)/dpe_$${mode}_$(1).sdc LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	    NETLIST=$(VIEWS)/dpe.v TOP=dpe $(VIEWS_STA) scripts/views_sdc_check.tcl); \
	  $(call views_step,model_check_$${mode}_$(1),SDC=$(VIEWS)/dpe_$${mode}_$(1).sdc LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" \
	    LATE=$(VIEWS)/dpe_$(1)_late.lib EARLY=$(VIEWS)/dpe_$(1)_early.lib NETLIST=$(VIEWS_WORK)/dpe_wrapper.v TOP=dpe_wrapper $(VIEWS_STA) scripts/views_sdc_check.tcl); \
	done
endef

# The two corners run side by side, each in sessions of its own.
views-slow:
	$(call views_corner,slow,SLOW_LIB_FILES,SS)

views-fast:
	$(call views_corner,fast,FAST_LIB_FILES,FF)

views: $(VIEWS_DB)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_DB:.odb=.gds) $(VIEWS)/dpe.gds
	$(call views_step,lef,DB=$(VIEWS_DB) OBS_LAYERS='$(VIEWS_OBS)' LEF=$(VIEWS)/dpe.lef NETLIST=$(VIEWS)/dpe.v \
	  PG_NETLIST=$(VIEWS)/dpe_pg.v WRAPPER=$(VIEWS_WORK)/dpe_wrapper.v $(VIEWS_OPENROAD) scripts/views_lef.tcl)
	$(call views_step,spef,DB=$(VIEWS_DB) RULES=$(call views_print,RCX_RULES) SPEF=$(VIEWS)/dpe_SS.spef \
	  $(VIEWS_OPENROAD) scripts/views_spef.tcl)
	cp $(VIEWS)/dpe_SS.spef $(VIEWS)/dpe_TT.spef
	cp $(VIEWS)/dpe_SS.spef $(VIEWS)/dpe_FF.spef
	$(MAKE) --no-print-directory -j 2 views-slow views-fast
	$(call views_step,lef_check,TECH_LEF=$(call views_print,TECH_LEF) LEF=$(VIEWS)/dpe.lef NETLIST=$(VIEWS)/dpe.v \
	  OBS_LAYERS='$(VIEWS_OBS)' PG_LAYER=M7 $(VIEWS_OPENROAD) scripts/views_lef_check.tcl)
	$(call views_step,gds_check,$(PYTHON) scripts/views_gds.py $(VIEWS)/dpe.gds $(VIEWS)/dpe.lef \
	  $(call views_print,PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(call views_print,PLATFORM_DIR)/KLayout/asap7.lyt "M8 M9 V7 V8 V9")
	@tail -q -n 1 $(VIEWS_WORK)/*check*.log $(VIEWS_WORK)/compare_*.log

# The models at port conditions off the sweep, on the views of make views:
# corner, driving cell of every input and load of every output. The SDC copy
# changes only those, so its timing is not compared with the project SDC.
VIEWS_PROBES = slow:BUFx12_ASAP7_75t_R:10 slow:HB2xp67_ASAP7_75t_R:10 slow:BUFx2_ASAP7_75t_R:30 \
               fast:BUFx12_ASAP7_75t_R:30

views-probes:
	set -e; for probe in $(VIEWS_PROBES); do \
	  IFS=: read corner driver load <<< "$$probe"; \
	  name=probe_$${corner}_$${driver%%_*}_$${load}; \
	  sed -e "s/^set_driving_cell -lib_cell BUFx2_ASAP7_75t_R /set_driving_cell -lib_cell $$driver /" \
	      -e "s/^set_load -pin_load 10.0000 /set_load -pin_load $$load /" \
	      $(VIEWS)/dpe_func_$$corner.sdc > $(VIEWS_WORK)/$$name.sdc; \
	  test $$(grep -c "^set_driving_cell -lib_cell $$driver " $(VIEWS_WORK)/$$name.sdc) -gt 0; \
	  test $$(grep -c "^set_load -pin_load $$load" $(VIEWS_WORK)/$$name.sdc) -gt 0; \
	  spef=$$(test $$corner = slow && echo SS || echo FF); \
	  $(call views_step,flat_$$name,DB=$(VIEWS_DB) LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" \
	    SPEF=$(VIEWS)/dpe_$$spef.spef SDC=$(VIEWS_WORK)/$$name.sdc SLACKS=$(VIEWS_WORK)/flat_$$name.tsv \
	    $(VIEWS_OPENROAD) scripts/views_flat.tcl); \
	  $(call views_step,compare_$$name,WRAPPER=$(VIEWS_WORK)/dpe_wrapper.v LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" \
	    LATE=$(VIEWS)/dpe_$${corner}_late.lib EARLY=$(VIEWS)/dpe_$${corner}_early.lib SDC=$(VIEWS_WORK)/$$name.sdc \
	    FLAT=$(VIEWS_WORK)/flat_$$name.tsv PROJECT=none SLACKS=$(VIEWS_WORK)/model_$$name.tsv \
	    OUT=$(VIEWS)/compare_$$name.txt $(VIEWS_STA) scripts/views_compare.tcl); \
	  echo "$$name: $$(tail -n 1 $(VIEWS_WORK)/compare_$$name.log)"; \
	done

# Every level from a clean checkout: flow to GDS, the timing ECO on the routed
# database, the sign-off command and the project's own checks on its result.
signoff: eco
	status=0; \
	$(SIGNOFF) || status=$$?; \
	$(MAKE) own-checks check-floorplan clock-report port-skew CHECK_DB=$(FLOW_ECO)/6_final.odb \
	  CLONE_SPEF=build/signoff/dpe/parasitics/SS.spef \
	  LATENCY_LOG=build/signoff/dpe/bench/run.test=workload.log || status=1; \
	exit $$status

#-------------------------------------------------------------------------------
# Continuous integration
#-------------------------------------------------------------------------------
# CI stops at placement, so the reset paths are checked in the RTL and the
# synthesized netlist only.
ci: RESET_PATHS_LEVELS = rtl synth
ci: model-test cases-check mutants coverage latency reset-x carry-equiv place reset-paths early check-floorplan fanout vt-mix

clean-build:
	rm -rf build/flow build/signoff
