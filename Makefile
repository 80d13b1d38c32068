#===============================================================================
# Makefile: model, bench, flow and sign-off of the dpe block
#===============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CONFIG   = signoff/dpe.toml
SIGNOFF  = signoff run $(CONFIG) -j $(THREADS)

.PHONY: all model-test cases cases-check bench mutants coverage early ci \
        own-checks reset-x latency fanout vt-mix scan-shift picture signoff views clean-build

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

latency:
	@$(call own_check,latency,scripts/latency.sh)

fanout:
	@$(call own_check,fanout,DB=$(CHECK_DB) REPORT=build/checks/fanout.txt $(OPENROAD) scripts/fanout_report.tcl)

vt-mix:
	@$(call own_check,vt_mix,DB=$(CHECK_DB) $(OPENROAD) scripts/vt_mix.tcl)

# Shift through every chain of the netlist of CHECK_DB, in Icarus
scan-shift:
	@$(call own_check,scan_shift,scripts/scan_shift.sh $(CHECK_DB))

own-checks: reset-x latency fanout vt-mix scan-shift

# Layout picture for the run records; needs xvfb-run (Debian xvfb)
PICTURE_DB ?= $(CHECK_DB)
picture:
	mkdir -p build/checks
	DB=$(PICTURE_DB) IMAGE=build/checks/layout_full.png xvfb-run -a $(OPENROAD) scripts/picture.tcl
	convert build/checks/layout_full.png -resize 900x build/checks/layout.png

#-------------------------------------------------------------------------------
# Flow
#-------------------------------------------------------------------------------
include flow/flow.mk

#-------------------------------------------------------------------------------
# Hand-off views and the full sign-off
#-------------------------------------------------------------------------------
# Each timing view is written in a session of its own corner, since with both
# corners loaded the fast view gets the slow clock-to-output.
VIEWS = build/views
views: $(FLOW_ECO)/6_final.odb
	mkdir -p $(VIEWS)
	$(FLOW_ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=slow
	cp $(FLOW_ECO)/dpe_slow.lib $(VIEWS)/dpe_slow.lib
	$(FLOW_ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=fast
	cp $(FLOW_ECO)/dpe_fast.lib $(VIEWS)/dpe_fast.lib
	cp $(FLOW_ECO)/dpe.lef $(VIEWS)/dpe.lef
	cp $(FLOW_ECO)/6_final.gds $(VIEWS)/dpe.gds
	cp $(FLOW_ECO)/6_final.v $(VIEWS)/dpe.v
	cp $(FLOW_ECO)/6_final.sdc $(VIEWS)/dpe.sdc
	DB=$(FLOW_ECO)/6_final.odb SPEF=$(VIEWS)/dpe.spef $(OPENROAD) scripts/write_spef.tcl

# Every level from a clean checkout: flow to GDS, the timing ECO on the routed
# database, the sign-off command and the project's own checks on its result.
signoff: eco
	status=0; \
	$(SIGNOFF) || status=$$?; \
	$(MAKE) own-checks CHECK_DB=$(FLOW_ECO)/6_final.odb || status=1; \
	exit $$status

#-------------------------------------------------------------------------------
# Continuous integration
#-------------------------------------------------------------------------------
ci: model-test cases-check mutants coverage latency reset-x place early check-floorplan fanout vt-mix

clean-build:
	rm -rf build/flow build/signoff
