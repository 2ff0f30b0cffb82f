BLOCK ?= rescaler
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
BUILD := build/$(BLOCK)

export BLOCK THREADS
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl
FLOW_COMMON := flow/kit.tcl flow/common.tcl $(BLOCK_SETUP)
SDC := constraints/$(BLOCK).sdc

.PHONY: ci check-reset-x check-reset-x-bad check-topmetal2-bad all synth floorplan place global-place congestion early check-floorplan check-floorplan-bad check-constraints check-constraints-bad cts route gds signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# a stage runs again only when the content of its inputs changes: each .hash file holds the inputs' digests and is
# rewritten only when they differ, so its time stamp moves with the content and not with the files' times
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage with its log, and keep its run time
define run_stage
	@echo "$(1): running, log in $(BUILD)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$(1).out 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	else \
		tail -n 30 $(BUILD)/$(1).out; echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

# synthesis
$(BUILD)/synth.hash: design.json $(RTL_FILES) flow/synth.tcl flow/kit.tcl $(BLOCK_SETUP) FORCE
	$(hash_inputs)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run_stage,synth,$(YOSYS) -l $(BUILD)/synth.log -c flow/synth.tcl)
	@cat $(BUILD)/synth_figures.txt

synth: $(BUILD)/synth.v

# floorplan, pins, scan flops and power grid
$(BUILD)/floorplan.hash: $(BUILD)/synth.v flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl)
	@grep "^floorplan:" $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# placement, scan stitching and timing repair
$(BUILD)/place.hash: $(BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl $(wildcard flow/$(BLOCK)/place.tcl) $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run_stage,place,$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl)
	@cat $(BUILD)/place_timing.rpt $(BUILD)/place_cells.rpt
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/place_boxes.txt $(BUILD)/place.png

place: $(BUILD)/place.odb

# global placement, scan stitching and legalization only, with the same checks, for continuous integration
$(BUILD)/global_place.odb: $(BUILD)/place.hash
	$(call run_stage,global_place,PLACE_SCOPE=global $(OPENROAD) -log $(BUILD)/global_place.log flow/place.tcl)

global-place: $(BUILD)/global_place.odb

# trial global route of the placed database, for the congestion map
congestion: $(BUILD)/place.odb
	$(call run_stage,congestion,$(OPENROAD) -log $(BUILD)/congestion.log flow/congestion.tcl)
	@grep -A12 "Final congestion report" $(BUILD)/congestion.log

# constraints and taps on the placed database
EARLY_DATABASE ?= $(BUILD)/place.odb
early: $(EARLY_DATABASE)
	signoff run signoff/$(BLOCK).toml --early $(EARLY_DATABASE) --out $(BUILD)/signoff_early -j $(THREADS)

# floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/place.odb
	CHECK_DATABASE=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DATABASE=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same check must reject a database with a north pin, a turned macro and no scan chain
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if CHECK_DATABASE=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan accepted a bad database"; exit 1; \
	else \
		grep "^FLOORPLAN FAIL" $(BUILD)/check_floorplan_bad.log; echo "check-floorplan rejected the bad database, as it must"; \
	fi

# the flow's reading of the SDC in every mode, and its refusal of an unmatched pattern and of unconstrained ports
check-constraints: $(BUILD)/$(CHECK_STAGE).odb
	@for mode in func shift implement; do \
		CHECK_DATABASE=$(BUILD)/$(CHECK_STAGE).odb CHECK_MODE=$$mode $(OPENROAD) -log $(BUILD)/check_constraints_$$mode.log scripts/check_constraints.tcl > /dev/null \
			|| { grep "FLOW FAIL" $(BUILD)/check_constraints_$$mode.log; exit 1; }; \
		grep "^constraints:" $(BUILD)/check_constraints_$$mode.log; \
	done

check-constraints-bad: $(BUILD)/$(CHECK_STAGE).odb
	@for case in unmatched_port unconstrained_output; do \
		if CHECK_DATABASE=$(BUILD)/$(CHECK_STAGE).odb CHECK_MODE=func CHECK_SDC=tests/cases/$$case.sdc $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/check_constraints_$$case.log 2>&1; then \
			cat $(BUILD)/check_constraints_$$case.log; echo "the flow accepted tests/cases/$$case.sdc"; exit 1; \
		else \
			grep "^FLOW FAIL" $(BUILD)/check_constraints_$$case.log; echo "the flow rejected tests/cases/$$case.sdc, as it must"; \
		fi; \
	done

# clock trees, with the SDC read again against the built tree, and repair after it
$(BUILD)/cts.hash: $(BUILD)/place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_stage,cts,$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl)
	@cat $(BUILD)/cts_timing.rpt

cts: $(BUILD)/cts.odb

route gds signoff:
	@echo "$@: this stage is not written yet"; exit 1

clean:
	rm -rf $(BUILD)

# continuous integration: the bench, its mutants, the flow through global placement on the designed floorplan,
# the early sign-off of that database, and the floorplan and constraint checks with their bad inputs
ci:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/function
	$(MAKE) global-place
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/global_place.odb -j $(THREADS) --out build/ci/early
	CHECK_DATABASE=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-bad
	$(MAKE) check-constraints CHECK_STAGE=global_place
	$(MAKE) check-constraints-bad CHECK_STAGE=global_place
	$(MAKE) check-reset-x check-reset-x-bad check-topmetal2-bad
	@echo "ci: 10 passed, 0 failed"

# four-state reset simulation of the synthesized netlist: no control output is unknown after reset
check-reset-x: $(BUILD)/synth.v
	checks/reset_xcheck.sh $(BUILD)/synth.v build/checks/reset_x

# the same simulation must fail when the resets are never asserted
check-reset-x-bad: $(BUILD)/synth.v
	@if checks/reset_xcheck.sh $(BUILD)/synth.v build/checks/reset_x_bad +reset_ns=0; then \
		echo "the reset check accepted a run without reset"; exit 1; \
	else \
		echo "the reset check rejected a run without reset, as it must"; \
	fi

# the TopMetal2 check must reject two wide lines 3 um apart
check-topmetal2-bad:
	@mkdir -p build/checks
	$(PYTHON_EXE) checks/make_topmetal2_case.py build/checks/topmetal2_bad.gds
	@if $(PYTHON_EXE) checks/topmetal2_check.py build/checks/topmetal2_bad.gds; then \
		echo "the TopMetal2 check accepted a spacing fault"; exit 1; \
	else \
		echo "the TopMetal2 check rejected the spacing fault, as it must"; \
	fi
