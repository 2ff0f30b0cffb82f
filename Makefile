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
MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
FLOW_COMMON := flow/kit.tcl flow/common.tcl $(BLOCK_SETUP)
SDC := constraints/$(BLOCK).sdc

.PHONY: check-start-utilization check-constraints-grade global-route eco final views check-views check-views-bad check-topmetal2 check-feed-points ci check-reset-x check-reset-x-bad check-topmetal2-bad all synth floorplan place global-place congestion early check-floorplan check-floorplan-bad check-constraints check-constraints-bad cts route gds signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# a stage runs again only when the content of its inputs changes: each .hash file holds the inputs' digests and is
# rewritten only when they differ, so its time stamp moves with the content and not with the files' times
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage with its log, and keep its run time, in the build folder or the one given third
stage_dir = $(if $(3),$(3),$(BUILD))
define run_stage
	@echo "$(1): running, log in $(stage_dir)/$(1).out"
	@mkdir -p $(stage_dir)
	@start=$$(date +%s); \
	if $(2) > $(stage_dir)/$(1).out 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(stage_dir)/runtimes.txt; \
	else \
		tail -n 30 $(stage_dir)/$(1).out; echo "$(1) failed, see $(stage_dir)/$(1).out"; exit 1; \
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

# the 125 MHz grade's reading of the same SDC, with its own period setting, on the same database
check-constraints-grade: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p build/rescaler_125/checks
	@for mode in func shift implement; do \
		BLOCK=$(BLOCK)_125 BUILD_DIR=build/rescaler_125/checks CHECK_DATABASE=$(BUILD)/$(CHECK_STAGE).odb CHECK_MODE=$$mode \
			$(OPENROAD) -log build/rescaler_125/checks/check_constraints_$$mode.log scripts/check_constraints.tcl > /dev/null \
			|| { grep "FLOW FAIL" build/rescaler_125/checks/check_constraints_$$mode.log; exit 1; }; \
		grep "^constraints:" build/rescaler_125/checks/check_constraints_$$mode.log; \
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
$(BUILD)/cts.hash: $(BUILD)/place.odb flow/cts.tcl flow/repair.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_stage,cts,$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl)
	@cat $(BUILD)/cts_timing.rpt

cts: $(BUILD)/cts.odb

# global route with repair and antenna diodes, then detailed route and fill
$(BUILD)/global_route.hash: $(BUILD)/cts.odb flow/global_route.tcl flow/repair.tcl flow/$(BLOCK)/route.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	$(call run_stage,global_route,$(OPENROAD) -log $(BUILD)/global_route.log flow/global_route.tcl)
	@cat $(BUILD)/global_route_timing.rpt

global-route: $(BUILD)/global_route.odb

$(BUILD)/route.hash: $(BUILD)/global_route.odb flow/route.tcl flow/$(BLOCK)/route.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run_stage,route,$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl)
	@grep -h "Total number of violations\|antenna" $(BUILD)/route.log | tail -n 4

route: $(BUILD)/route.odb

# parasitics of a routed database as sign-off extracts them: the nominal SPEF and one for each corner at its
# capacitance scale, with slack on them; the session writes no database
EXTRACT_CORNERS := slow fast
extracted_spefs = $(BUILD)/$(1).spef $(foreach corner,$(EXTRACT_CORNERS),$(BUILD)/$(1)_$(corner).spef)

$(BUILD)/route_extracted.hash: $(BUILD)/route.odb flow/extract.tcl flow/$(BLOCK)/eco.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(call extracted_spefs,route) &: $(BUILD)/route_extracted.hash
	$(call run_stage,route_extracted,EXTRACT_STAGE=route $(OPENROAD) -log $(BUILD)/route_extracted.log flow/extract.tcl)

# repair on the extracted parasitics of the routed database, with only the touched nets routed again
$(BUILD)/eco.hash: $(BUILD)/route.odb $(call extracted_spefs,route) flow/eco.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call run_stage,eco,$(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl)
	@grep "^eco:" $(BUILD)/eco.log

$(BUILD)/eco_extracted.hash: $(BUILD)/eco.odb flow/extract.tcl flow/$(BLOCK)/eco.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(hash_inputs)

$(call extracted_spefs,eco) &: $(BUILD)/eco_extracted.hash
	$(call run_stage,eco_extracted,EXTRACT_STAGE=eco $(OPENROAD) -log $(BUILD)/eco_extracted.log flow/extract.tcl)
	@cat $(BUILD)/eco_before_timing.rpt $(BUILD)/eco_extracted_timing.rpt

eco: $(call extracted_spefs,eco)

# the final database, its DEF and netlists, and the GDS with the kit's layouts merged in; the ECO's slack on its
# own extraction is on record before the final database is written
$(BUILD)/final.hash: $(BUILD)/eco.odb $(call extracted_spefs,eco) flow/final.tcl FORCE
	$(hash_inputs)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run_stage,final,$(OPENROAD) -log $(BUILD)/final.log flow/final.tcl)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/final_boxes.txt $(BUILD)/final.png

GDS_LAYOUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(macro).gds)
GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef)

$(BUILD)/gds.hash: $(BUILD)/final.odb scripts/stream_gds.py FORCE
	$(hash_inputs)

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run_stage,gds,klayout -b -r scripts/stream_gds.py -rd design_def=$(BUILD)/final.def -rd top=$(BLOCK) -rd out_gds=$@ -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)")
	@tail -n 1 $(BUILD)/gds.out
	klayout -zz -r scripts/layout_picture.py -rd gds=$@ -rd png=$(BUILD)/final_gds.png

final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

include eco/eco.mk
include flow/rescaler_low_power/flow.mk
include flow/rescaler_125/flow.mk

# hand-off views: abstract, timing models and parasitics, one corner a session, then the constraints of each mode
# the release that views, sign-off and the own checks judge: low_power is release 1.3's layout, eco release 1.2's
RELEASE_VARIANT ?= low_power
RELEASE := build/$(BLOCK)_$(RELEASE_VARIANT)
# the grade's views are timed at its own clocks, from its flow setup
VIEW_BLOCK := $(if $(filter 125,$(RELEASE_VARIANT)),$(BLOCK)_125,$(BLOCK))
VIEWS := $(RELEASE)/views
VIEW_CHECKS := $(RELEASE)/view_checks
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
$(VIEWS)/$(BLOCK).%.lib: $(RELEASE)/final.odb flow/views.tcl flow/$(VIEW_BLOCK)/setup.tcl $(SDC)
	@mkdir -p $(VIEWS)
	$(call run_stage,views_$*,BLOCK=$(VIEW_BLOCK) BUILD_DIR=$(RELEASE) VIEW_CORNER=$* $(OPENROAD) -log $(RELEASE)/views_$*.log flow/views.tcl,$(RELEASE))

$(VIEWS)/$(BLOCK).%.sdc: $(VIEWS)/$(BLOCK).slow.lib $(VIEWS)/$(BLOCK).fast.lib flow/sdc_view.tcl flow/$(VIEW_BLOCK)/setup.tcl $(SDC)
	$(call run_stage,views_sdc_$*,BLOCK=$(VIEW_BLOCK) BUILD_DIR=$(RELEASE) VIEW_MODE=$* $(OPENROAD) -log $(RELEASE)/views_sdc_$*.log flow/sdc_view.tcl,$(RELEASE))

# the abstract with each signal pin's antenna figures (gate, diffusion and wire area inside the block)
$(VIEWS)/$(BLOCK).lef: $(VIEWS)/$(BLOCK).slow.lib scripts/lef_antenna.py
	$(call run_stage,views_lef,ANTENNA_DATABASE=$(RELEASE)/final.odb ANTENNA_INPUT=$(VIEW_CHECKS)/$(BLOCK).abstract.lef \
		ANTENNA_OUTPUT=$@ openroad -no_init -no_splash -python -exit scripts/lef_antenna.py,$(RELEASE))

views: $(VIEWS)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK).$(corner).lib) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK).$(mode).sdc) $(RELEASE)/final.gds
	cp $(RELEASE)/final.gds $(VIEWS)/$(BLOCK).gds
	cp $(RELEASE)/final.v $(VIEWS)/$(BLOCK).v
	cp $(RELEASE)/final_pg.v $(VIEWS)/$(BLOCK).pg.v
	$(MAKE) --no-print-directory check-views check-views-bad
	$(PYTHON_EXE) scripts/write_manifest.py $(VIEWS) > $(VIEWS)/manifest.txt
	@cat $(VIEWS)/manifest.txt

# the abstract against the layout, and each timing model against the block's own timing at its ports
liberty_check = $(if $(filter 125,$(RELEASE_VARIANT)),VIEW_CORE_PERIOD_NS=$(GRADE_PERIOD_NS)) VIEW_SDC=$(SDC) VIEW_LIBRARY=$(1) VIEW_PORTS=$(VIEW_CHECKS)/$(BLOCK).$(2).ports.txt \
	VIEW_WRAPPER=$(VIEW_CHECKS)/$(BLOCK)_wrapper.v sta -no_init -no_splash -exit checks/liberty_view_check.tcl
check-views:
	$(PYTHON_EXE) checks/lef_view_check.py $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).gds
	@for corner in $(VIEW_CORNERS); do \
		$(call liberty_check,$(VIEWS)/$(BLOCK).$$corner.lib,$$corner) > $(VIEW_CHECKS)/liberty_$$corner.log 2>&1; \
		grep "^liberty view:\|^LIBERTY" $(VIEW_CHECKS)/liberty_$$corner.log | head -n 12; \
		[ "$$(tail -n 1 $(VIEW_CHECKS)/liberty_$$corner.log)" = "LIBERTY PASS" ] || exit 1; \
	done

# the same checks must reject an abstract with a north pin and a TopMetal2 obstruction, an abstract whose first input
# pin has no antenna figures, and a model whose setup arc on one port is 1 ns off
check-views-bad:
	$(PYTHON_EXE) checks/make_view_cases.py lef $(VIEWS)/$(BLOCK).lef $(VIEW_CHECKS)/bad.lef
	@if $(PYTHON_EXE) checks/lef_view_check.py $(VIEW_CHECKS)/bad.lef $(VIEWS)/$(BLOCK).gds > $(VIEW_CHECKS)/bad_lef.log; then \
		cat $(VIEW_CHECKS)/bad_lef.log; echo "the abstract check accepted a bad abstract"; exit 1; \
	else \
		grep "^lef view:\|^LEF" $(VIEW_CHECKS)/bad_lef.log; echo "the abstract check rejected the bad abstract, as it must"; \
	fi
	$(PYTHON_EXE) checks/make_view_cases.py lef-antenna $(VIEWS)/$(BLOCK).lef $(VIEW_CHECKS)/bad_antenna.lef
	@if $(PYTHON_EXE) checks/lef_view_check.py $(VIEW_CHECKS)/bad_antenna.lef $(VIEWS)/$(BLOCK).gds > $(VIEW_CHECKS)/bad_antenna.log; then \
		cat $(VIEW_CHECKS)/bad_antenna.log; echo "the abstract check accepted an input pin without antenna figures"; exit 1; \
	else \
		grep "^lef view:\|^LEF" $(VIEW_CHECKS)/bad_antenna.log; echo "the abstract check rejected the pin without antenna figures, as it must"; \
	fi
	$(PYTHON_EXE) checks/make_view_cases.py liberty $(VIEWS)/$(BLOCK).slow.lib $(VIEW_CHECKS)/bad.lib
	@if $(call liberty_check,$(VIEW_CHECKS)/bad.lib,slow) > $(VIEW_CHECKS)/bad_liberty.log 2>&1; then \
		cat $(VIEW_CHECKS)/bad_liberty.log; echo "the model check accepted a bad model"; exit 1; \
	else \
		grep "^liberty view:\|^LIBERTY" $(VIEW_CHECKS)/bad_liberty.log; echo "the model check rejected the bad model, as it must"; \
	fi

# the TopMetal2 check on the released layout
check-topmetal2: $(RELEASE)/final.gds
	$(PYTHON_EXE) checks/topmetal2_check.py $(RELEASE)/final.gds

# starting utilization of the netlist that is placed: the floorplan stage's database after scan replacement
check-start-utilization: $(BUILD)/floorplan.odb
	CHECK_DATABASE=$(BUILD)/floorplan.odb $(OPENROAD) scripts/start_utilization.tcl

# the feed points of the drop analysis follow the straps of the floorplan
check-feed-points: $(BUILD)/floorplan.odb
	FEED_DATABASE=$(BUILD)/floorplan.odb FEED_OUTPUT=$(BUILD)/$(BLOCK).power.toml $(OPENROAD) scripts/feed_points.tcl
	@cmp $(BUILD)/$(BLOCK).power.toml signoff/$(BLOCK).power.toml \
		|| { echo "signoff/$(BLOCK).power.toml is stale: regenerate it with scripts/feed_points.tcl"; exit 1; }

# the whole sign-off of the release, then the project's own checks on it; every part runs, and any failure fails,
# except that an own check whose name is a row of signoff/pending is reported as open, as sign-off reports its
# pending rows, and fails under --release. RELEASE_VARIANT=eco judges release 1.2, and RELEASE_VARIANT=125 the
# 125 MHz grade. Release 1.1's own configuration runs on its database as
# signoff run signoff/$(BLOCK).toml.
OWN_CHECKS := check-feed-points check-reset-x check-reset-x-bad check-topmetal2 check-topmetal2-bad \
	check-scan-shift check-scan-shift-bad check-clocks check-clocks-bad check-start-utilization
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG := signoff/$(BLOCK)_$(RELEASE_VARIANT).toml
# the grade's bench file carries its clock periods; the 115 MHz releases use release 1.2's bench file
# the clock report's bad input without a tree: the grade's own placement database, release 1.1's for the others
RELEASE_UNBUILT := $(if $(filter 125,$(RELEASE_VARIANT)),UNBUILT_DATABASE=$(GRADE)/place.odb)
SIGNOFF_BENCH := $(if $(filter 125,$(RELEASE_VARIANT)),$(GRADE)/bench/design.json,$(ECO_BENCH)/design.json)
signoff: $(RELEASE)/final.gds $(SIGNOFF_BENCH)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(BLOCK)_$(RELEASE_VARIANT) || status=1; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check CHECK_DATABASE=$(RELEASE)/final.odb $(RELEASE_UNBUILT) \
			CHECK_SPEF=build/signoff/$(BLOCK)_$(RELEASE_VARIANT)/parasitics/slow_1p08V_125C.spef > $(RELEASE)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		elif [ -z "$(filter --release,$(SIGNOFF_FLAGS))" ] && grep -q "^$$check[[:space:]]" signoff/pending; then \
			tail -n 5 $(RELEASE)/$$check.log; echo "$$check: FAIL, open in signoff/pending"; \
		else \
			tail -n 5 $(RELEASE)/$$check.log; echo "$$check: FAIL"; status=1; \
		fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

include checks/checks.mk

# continuous integration: the bench with release 1.2's checks, its mutants, the flow through global placement on
# the designed floorplan, the early sign-off of that database, and the floorplan and constraint checks with their
# bad inputs, the project's SRAM and clock gate models against the kit's, and the starting utilization, which is
# reported as open while its row stands in signoff/pending
FUNCTION_JOBS ?= 4
ci: $(ECO_BENCH)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/ci/function
	$(MAKE) global-place
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/global_place.odb -j $(THREADS) --out build/ci/early
	CHECK_DATABASE=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-bad
	$(MAKE) check-constraints CHECK_STAGE=global_place
	$(MAKE) check-constraints-bad CHECK_STAGE=global_place
	$(MAKE) grade-bench
	signoff run signoff/$(BLOCK)_125.toml --early $(BUILD)/global_place.odb -j $(THREADS) --out build/ci/early_125
	$(MAKE) check-constraints-grade CHECK_STAGE=global_place
	$(MAKE) check-reset-x check-reset-x-bad check-topmetal2-bad
	$(MAKE) check-models check-models-bad
	@if $(MAKE) --no-print-directory check-start-utilization; then \
		echo "ci: 15 passed, 0 failed"; \
	elif grep -q "^check-start-utilization[[:space:]]" signoff/pending; then \
		echo "check-start-utilization: FAIL, open in signoff/pending"; echo "ci: 14 passed, 1 open, 0 failed"; \
	else \
		echo "check-start-utilization: FAIL"; exit 1; \
	fi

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
