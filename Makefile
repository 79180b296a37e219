# Barite-ME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

BUILD := $(CURDIR)/build/flow
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/barite_me/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/barite_me/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/barite_me/base
SIGNOFF_CONFIG := signoff/barite_me.toml
PLACED := $(BUILD)/place/barite_me.odb

export FLOW_BUILD := $(BUILD)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan
# twin, and the flops must stay DFFHQN for the scan stage to swap them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs DONT_USE_CELLS="$(DONT_USE)"

# Stage inputs
synth_inputs := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/config.mk $(sort $(wildcard flow/sdc/*.sdc))
floorplan_inputs := $(BUILD)/synth/barite_me.odb flow/floorplan.tcl flow/pins.tcl flow/stage.tcl flow/config.mk
scan_inputs := $(BUILD)/floorplan/barite_me.odb flow/scan.tcl flow/stage.tcl
grid_inputs := $(BUILD)/scan/barite_me.odb flow/grid.tcl flow/stage.tcl flow/config.mk
place_inputs := $(BUILD)/grid/barite_me.odb flow/place.tcl flow/test_enables.tcl flow/stage.tcl flow/config.mk $(sort $(wildcard flow/sdc/*.sdc))
repair_inputs := $(PLACED) flow/repair.tcl flow/stage.tcl
cts_inputs := $(BUILD)/repair/barite_me.odb flow/cts.tcl flow/corners.tcl flow/stage.tcl $(sort $(wildcard flow/sdc/*.sdc))
cts_repair_inputs := $(BUILD)/cts/barite_me.odb flow/cts_repair.tcl flow/corners.tcl flow/stage.tcl $(sort $(wildcard flow/sdc/*.sdc))
groute_inputs := $(BUILD)/cts_repair/barite_me.odb flow/groute.tcl flow/test_enables.tcl flow/corners.tcl flow/stage.tcl $(sort $(wildcard flow/sdc/*.sdc))
route_inputs := $(BUILD)/groute/barite_me.odb flow/route.tcl flow/antennas.tcl flow/corners.tcl flow/stage.tcl
eco_inputs := $(BUILD)/route/barite_me.odb flow/eco.tcl flow/corners.tcl flow/stage.tcl $(sort $(wildcard flow/sdc/*.sdc))
final_inputs := $(BUILD)/eco/barite_me.odb flow/final.tcl flow/corners.tcl flow/stage.tcl $(sort $(wildcard flow/sdc/*.sdc))

.PHONY: synth floorplan scan grid place repair cts cts_repair groute route eco final gds drc-full signoff early check check-layout check-negative views views-compare clock-slew hold-buffers scan-shift reset-x bist-netlist netlist-checks bench ci ci-function ci-flow columns clean FORCE

synth: $(BUILD)/synth/barite_me.odb
floorplan: $(BUILD)/floorplan/barite_me.odb
scan: $(BUILD)/scan/barite_me.odb
grid: $(BUILD)/grid/barite_me.odb
place: $(PLACED)
repair: $(BUILD)/repair/barite_me.odb
cts: $(BUILD)/cts/barite_me.odb
cts_repair: $(BUILD)/cts_repair/barite_me.odb
groute: $(BUILD)/groute/barite_me.odb
route: $(BUILD)/route/barite_me.odb
eco: $(BUILD)/eco/barite_me.odb
final: $(BUILD)/final/barite_me.odb
gds: $(BUILD)/final/barite_me.gds

# Record the content of each stage's inputs, and touch the record only when it changes
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(BUILD)/floorplan.inputs: $(BUILD)/synth/barite_me.odb
$(BUILD)/scan.inputs: $(BUILD)/floorplan/barite_me.odb
$(BUILD)/grid.inputs: $(BUILD)/scan/barite_me.odb
$(BUILD)/place.inputs: $(BUILD)/grid/barite_me.odb
$(BUILD)/repair.inputs: $(PLACED)
$(BUILD)/cts.inputs: $(BUILD)/repair/barite_me.odb
$(BUILD)/cts_repair.inputs: $(BUILD)/cts/barite_me.odb
$(BUILD)/groute.inputs: $(BUILD)/cts_repair/barite_me.odb
$(BUILD)/route.inputs: $(BUILD)/groute/barite_me.odb
$(BUILD)/eco.inputs: $(BUILD)/route/barite_me.odb
$(BUILD)/final.inputs: $(BUILD)/eco/barite_me.odb

# Synthesis
$(BUILD)/synth/barite_me.odb: $(BUILD)/synth.inputs
	@echo "== synth"
	mkdir -p $(@D)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_REPORTS)/synth_stat.txt $(@D)/
	mv $(@D)/1_synth.odb $@

# OpenROAD stages
# Each stage runs its own script from flow/ on the database of the stage before.
STAGES := floorplan scan grid place repair cts cts_repair groute route eco final
STAGE_DATABASES := $(foreach stage,$(STAGES),$(BUILD)/$(stage)/barite_me.odb)

$(STAGE_DATABASES): $(BUILD)/%/barite_me.odb: $(BUILD)/%.inputs
	@echo "== $*"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$*.tcl RUN_LOG_NAME_STEM=$*
	cp $(ORFS_LOGS)/$*.log $(@D)/

# Stream the GDS
# The flow's own merge streams the final DEF with the platform's layer map. The fakeram and fakeregfile
# macros have no layout, so they are allowed to stay empty. The DEF is first written with one statement per
# wire segment, because KLayout's DEF reader joins a short end segment into the one before it and cuts off
# that segment's end cap. The stream is then held to the DEF's wires and vias.
$(BUILD)/final/barite_me.gds: $(BUILD)/final/barite_me.odb
	@echo "== gds"
	cp $(BUILD)/final/barite_me.odb $(ORFS_RESULTS)/6_final.odb
	python3 scripts/def_wire_ends.py $(BUILD)/final/barite_me.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY="fake.*"
	python3 scripts/check_stream.py $(BUILD)/final/barite_me.def $(ORFS_RESULTS)/6_final.gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# The flow's DRC deck on the whole die
# The sign-off draws a fifth of the die's 10 um windows, so the deck also runs once on the whole stream. On this
# die it runs for well over 90 minutes and grows past 30 GB, so run it alone.
# The deck is run by klayout directly, since the flow's own drc target rebuilds its stock stages first.
drc-full: $(BUILD)/final/barite_me.gds
	@echo "== drc on the whole die"
	mkdir -p $(BUILD)/drc
	klayout -zz -rd in_gds=$< -rd report_file=$(BUILD)/drc/barite_me.lyrdb \
	  -r $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc > $(BUILD)/drc/drc.log 2>&1
	python3 scripts/drc_rules.py $(BUILD)/drc/barite_me.lyrdb

# Sign-off
# Rebuilds every stage whose inputs changed down to the GDS, then runs the project's own checks, the views and
# the whole sign-off. Every step runs even after another one has failed (scripts/keep_going.sh), except those
# after a failed build, and the target ends with the list of what failed or did not run. It runs outside CI.
signoff:
	@scripts/keep_going.sh \
	  "block|build|$(MAKE) $(BUILD)/final/barite_me.gds" \
	  "block|check-layout|$(MAKE) check-layout" \
	  "block|check-negative|$(MAKE) check-negative" \
	  "block|netlist-checks|$(MAKE) netlist-checks" \
	  "block|views|$(MAKE) views" \
	  "block|signoff|signoff run $(SIGNOFF_CONFIG) -j 8" \
	  "block|views-compare|$(MAKE) views-compare"

# Checks
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j 4

check: $(PLACED)
	PLACED_DB=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Layout checks of the final database
FINAL := $(BUILD)/final/barite_me.odb
VIEWS := $(CURDIR)/build/views

check-layout: $(FINAL)
	PLACED_DB=$(FINAL) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LAYOUT_DB=$(FINAL) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_layout.tcl

# Every bad copy of the repaired database must fail its check
check-negative: $(BUILD)/repair/barite_me.odb
	NEGATIVE_DB=$< NEGATIVE_DIR=$(VIEWS)/negative FLOW_CONFIG=flow/config.mk \
	  openroad -threads 1 -no_init -no_splash -exit scripts/check_negative.tcl

# Hand-off views, one corner a session, then each view read back in a session of its own
# The comparison of the timing models with sign-off needs a sign-off run on the same database, so it is a
# target of its own, run after the sign-off.
VIEWS_DB ?= $(FINAL)
VIEWS_GDS ?= $(BUILD)/final/barite_me.gds
VIEWS_DIR ?= $(VIEWS)/handoff
VIEWS_CHECK ?= $(VIEWS)/check
SIGNOFF_TIMING ?= build/signoff/barite_me/timing

views: $(VIEWS_DB) $(VIEWS_GDS)
	@echo "== views"
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(VIEWS_DB) VIEW_GDS=$(VIEWS_GDS) VIEWS_DIR=$(VIEWS_DIR) \
	    $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@echo "== views read back"
	VIEW_CHECK=abstract VIEWS_DIR=$(VIEWS_DIR) \
	  $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl RUN_LOG_NAME_STEM=views_check_abstract
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    VIEW_CHECK=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_CHECK_DIR=$(VIEWS_CHECK) \
	      $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl \
	      RUN_LOG_NAME_STEM=views_check_$${mode}_$$corner || exit 1; \
	  done; \
	done
	"$${PYTHON_EXE:?must name a Python with the klayout module}" scripts/views_gds.py \
	  $(VIEWS_DIR)/gds/barite_me.gds $(VIEWS_DIR)/lef/barite_me.lef

views-compare:
	python3 scripts/views_compare.py $(VIEWS_DIR) $(VIEWS_CHECK) $(SIGNOFF_TIMING)

# Clock pin slews of a database with a clock tree (default the global-route stage)
CLOCK_SLEW_DB ?= $(BUILD)/groute/barite_me.odb

clock-slew:
	for corner in TC WC; do \
	  CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) $(ORFS) NUM_CORES=2 run \
	    RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$$corner || exit 1; \
	done

# Hold buffers by kind of path, on the global-route database unless HOLD_DB is given
HOLD_DB ?= $(BUILD)/groute/barite_me.odb
hold-buffers:
	HOLD_DB=$(HOLD_DB) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

# Timing record of a sign-off run
# The port slack and the clock arrival at the port registers come from one OpenROAD session for each mode
# and corner, on barite_me.odb and barite_me.spef in TIMING_DB. TIMING_RUN and TIMING_COMMIT name the run
# and the commit of its database, and TIMING_DATABASE may name the database's own run.
TIMING_SIGNOFF ?= build/signoff/barite_me
TIMING_DB ?= $(BUILD)/final
TIMING_PORTS ?= $(CURDIR)/build/timing/$(TIMING_RUN)

.PHONY: timing-report
timing-report:
	@test -n "$(TIMING_RUN)" -a -n "$(TIMING_COMMIT)" || { echo "name the run and commit: TIMING_RUN=S11 TIMING_COMMIT=94294fb"; exit 1; }
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    PORT_CLOCKS_MODE=$$mode PORT_CLOCKS_CORNER=$$corner PORT_CLOCKS_DB=$(TIMING_DB)/barite_me.odb \
	      PORT_CLOCKS_SPEF=$(TIMING_DB)/barite_me.spef PORT_CLOCKS_OUT=$(TIMING_PORTS)/$${mode}_$$corner.tsv \
	      $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/port_clocks.tcl RUN_LOG_NAME_STEM=port_clocks_$${mode}_$$corner || exit 1; \
	  done; \
	done
	python3 scripts/timing_excerpts.py $(TIMING_SIGNOFF) --ports $(TIMING_PORTS) --run $(TIMING_RUN) \
	  --commit $(TIMING_COMMIT) $(if $(TIMING_DATABASE),--database $(TIMING_DATABASE)) --out runs/timing_signoff.rst

# Netlist checks of the project
# Each Verilator build takes up to 3 threads, so the checks run one after the other.
CHECK_NETLIST ?= build/flow/final/barite_me.v

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_NETLIST)

reset-x:
	python3 scripts/reset_x.py $(CHECK_NETLIST)

bist-netlist:
	python3 scripts/bist_netlist.py $(CHECK_NETLIST)

netlist-checks:
	$(MAKE) scan-shift
	$(MAKE) reset-x
	$(MAKE) bist-netlist

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The function checks run on 6 cores beside the flow, which takes 8 of the 15.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

# The early sign-off and the floorplan check read the placed database, so they run beside the repair.
ci-flow:
	$(MAKE) place
	$(MAKE) -j3 repair early check
	$(MAKE) check-negative

# Cell count of synthesis for each column count tried
COLUMN_COUNTS := 25 32 40
columns:
	for count in $(COLUMN_COUNTS); do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(BUILD)/columns/$$count DONT_USE_CELLS="$(DONT_USE)" VERILOG_TOP_PARAMS="COLUMNS $$count" synth \
	    > $(BUILD)/columns/$$count.log 2>&1 || exit 1; \
	  echo "COLUMNS $$count: $$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' \
	    $(BUILD)/columns/$$count/reports/asap7/barite_me/base/synth_stat.txt | tail -1)"; \
	done

clean:
	rm -rf $(BUILD)

