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
floorplan_inputs := $(BUILD)/synth/barite_me.odb flow/floorplan.tcl flow/stage.tcl flow/config.mk
scan_inputs := $(BUILD)/floorplan/barite_me.odb flow/scan.tcl flow/stage.tcl
grid_inputs := $(BUILD)/scan/barite_me.odb flow/grid.tcl flow/stage.tcl flow/config.mk
place_inputs := $(BUILD)/grid/barite_me.odb flow/place.tcl flow/stage.tcl flow/config.mk $(sort $(wildcard flow/sdc/*.sdc))
repair_inputs := $(PLACED) flow/repair.tcl flow/stage.tcl


.PHONY: synth floorplan scan grid place repair early check bench ci ci-function ci-flow columns clean FORCE

synth: $(BUILD)/synth/barite_me.odb
floorplan: $(BUILD)/floorplan/barite_me.odb
scan: $(BUILD)/scan/barite_me.odb
grid: $(BUILD)/grid/barite_me.odb
place: $(PLACED)
repair: $(BUILD)/repair/barite_me.odb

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

# Synthesis
$(BUILD)/synth/barite_me.odb: $(BUILD)/synth.inputs
	@echo "== synth"
	mkdir -p $(@D)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_REPORTS)/synth_stat.txt $(@D)/
	mv $(@D)/1_synth.odb $@

# OpenROAD stages
$(BUILD)/floorplan/barite_me.odb: $(BUILD)/floorplan.inputs
	@echo "== floorplan"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	cp $(ORFS_LOGS)/2_floorplan.log $(@D)/

$(BUILD)/scan/barite_me.odb: $(BUILD)/scan.inputs
	@echo "== scan"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=2_scan
	cp $(ORFS_LOGS)/2_scan.log $(@D)/

$(BUILD)/grid/barite_me.odb: $(BUILD)/grid.inputs
	@echo "== grid"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grid.tcl RUN_LOG_NAME_STEM=2_grid
	cp $(ORFS_LOGS)/2_grid.log $(@D)/

$(PLACED): $(BUILD)/place.inputs
	@echo "== place"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place.tcl RUN_LOG_NAME_STEM=3_place
	cp $(ORFS_LOGS)/3_place.log $(@D)/

$(BUILD)/repair/barite_me.odb: $(BUILD)/repair.inputs
	@echo "== repair"
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=3_repair
	cp $(ORFS_LOGS)/3_repair.log $(@D)/

# Checks
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j 4

check: $(PLACED)
	PLACED_DB=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# The function checks run beside the flow, which takes 8 of the 15 cores.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j 6

ci-flow:
	$(MAKE) place
	$(MAKE) repair
	$(MAKE) early
	$(MAKE) check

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
