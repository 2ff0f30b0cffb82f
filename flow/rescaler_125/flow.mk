# the 125 MHz grade: release 1.1's floorplan, with its own placement, clock tree and routing at the grade's clocks in
# a build folder of its own, so that releases 1.1 to 1.3 rebuild unchanged
GRADE_BLOCK := $(BLOCK)_125
GRADE := build/$(GRADE_BLOCK)
GRADE_FLOW := flow/kit.tcl flow/common.tcl $(BLOCK_SETUP) flow/$(BLOCK)/targets.tcl flow/$(GRADE_BLOCK)/setup.tcl
# the grade's clk_core period, read from the one setting in the grade's flow setup, which the flow's constraints
# read too (clk_axi is twice it)
GRADE_PERIOD_NS := $(shell sed -n 's/^set ::core_period_ns \([0-9.]*\)$$/\1/p' flow/$(GRADE_BLOCK)/setup.tcl)
ifeq ($(GRADE_PERIOD_NS),)
$(error flow/$(GRADE_BLOCK)/setup.tcl sets no ::core_period_ns)
endif
# the stages run at a thread count of their own, so that a rebuild at any THREADS gives the same layout
GRADE_THREADS := 8
GRADE_OPENROAD := BLOCK=$(GRADE_BLOCK) BUILD_DIR=$(GRADE) THREADS=$(GRADE_THREADS) openroad -no_init -no_splash -exit -threads $(GRADE_THREADS)

.PHONY: grade-bench grade-place grade-cts grade-global-route grade-route grade-final grade-gds

# release 1.2's bench, which the grade keeps, with the grade's clock periods in its design file: the bench runs
# each test at +period_ns of clk_core and derives clk_axi from it
$(GRADE)/bench/design.json: $(ECO_BENCH)/design.json flow/$(GRADE_BLOCK)/flow.mk flow/$(GRADE_BLOCK)/setup.tcl
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); period = float(sys.argv[3]); \
		periods = {"clk_core": period, "clk_axi": 2.0 * period}; \
		[clock.update(period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) for clock in design["clocks"] if clock["port"] in periods]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_BENCH)/design.json $@ $(GRADE_PERIOD_NS)

grade-bench: $(GRADE)/bench/design.json

$(GRADE)/floorplan.odb: $(BUILD)/floorplan.odb
	@mkdir -p $(GRADE)
	cp $< $@

$(GRADE)/place.hash: $(GRADE)/floorplan.odb flow/place.tcl flow/scan.tcl flow/$(BLOCK)/place.tcl flow/$(GRADE_BLOCK)/place.tcl $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(GRADE)/place.odb: $(GRADE)/place.hash
	$(call run_stage,place,$(GRADE_OPENROAD) -log $(GRADE)/place.log flow/place.tcl,$(GRADE))
	@cat $(GRADE)/place_timing.rpt $(GRADE)/place_cells.rpt
	$(PYTHON_EXE) scripts/layout_image.py $(GRADE)/place_boxes.txt $(GRADE)/place.png

grade-place: $(GRADE)/place.odb

$(GRADE)/cts.hash: $(GRADE)/place.odb flow/cts.tcl flow/repair.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)_low_power/clock.tcl flow/$(GRADE_BLOCK)/clock.tcl $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(GRADE)/cts.odb: $(GRADE)/cts.hash
	$(call run_stage,cts,$(GRADE_OPENROAD) -log $(GRADE)/cts.log flow/cts.tcl,$(GRADE))
	@cat $(GRADE)/cts_timing.rpt

grade-cts: $(GRADE)/cts.odb

$(GRADE)/global_route.hash: $(GRADE)/cts.odb flow/global_route.tcl flow/repair.tcl flow/$(BLOCK)/route.tcl flow/$(GRADE_BLOCK)/route.tcl $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(GRADE)/global_route.odb: $(GRADE)/global_route.hash
	$(call run_stage,global_route,$(GRADE_OPENROAD) -log $(GRADE)/global_route.log flow/global_route.tcl,$(GRADE))
	@cat $(GRADE)/global_route_timing.rpt

grade-global-route: $(GRADE)/global_route.odb

$(GRADE)/route.hash: $(GRADE)/global_route.odb flow/route.tcl flow/$(BLOCK)/route.tcl flow/$(GRADE_BLOCK)/route.tcl $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(GRADE)/route.odb: $(GRADE)/route.hash
	$(call run_stage,route,$(GRADE_OPENROAD) -log $(GRADE)/route.log flow/route.tcl,$(GRADE))
	@grep -h "Total number of violations\|antenna" $(GRADE)/route.log | tail -n 4

grade-route: $(GRADE)/route.odb

grade_spefs = $(GRADE)/$(1).spef $(foreach corner,$(EXTRACT_CORNERS),$(GRADE)/$(1)_$(corner).spef)
GRADE_ECO_SETTINGS := flow/$(BLOCK)/eco.tcl flow/$(BLOCK)_low_power/eco.tcl flow/$(GRADE_BLOCK)/eco.tcl

$(GRADE)/route_extracted.hash: $(GRADE)/route.odb flow/extract.tcl $(GRADE_ECO_SETTINGS) $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(call grade_spefs,route) &: $(GRADE)/route_extracted.hash
	$(call run_stage,route_extracted,EXTRACT_STAGE=route $(GRADE_OPENROAD) -log $(GRADE)/route_extracted.log flow/extract.tcl,$(GRADE))

$(GRADE)/eco.hash: $(GRADE)/route.odb $(call grade_spefs,route) flow/eco.tcl $(GRADE_ECO_SETTINGS) flow/$(BLOCK)/route.tcl flow/$(GRADE_BLOCK)/route.tcl $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(GRADE)/eco.odb: $(GRADE)/eco.hash
	$(call run_stage,eco,$(GRADE_OPENROAD) -log $(GRADE)/eco.log flow/eco.tcl,$(GRADE))
	@grep "^eco:" $(GRADE)/eco.log

$(GRADE)/eco_extracted.hash: $(GRADE)/eco.odb flow/extract.tcl $(GRADE_ECO_SETTINGS) $(GRADE_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(call grade_spefs,eco) &: $(GRADE)/eco_extracted.hash
	$(call run_stage,eco_extracted,EXTRACT_STAGE=eco $(GRADE_OPENROAD) -log $(GRADE)/eco_extracted.log flow/extract.tcl,$(GRADE))
	@cat $(GRADE)/eco_before_timing.rpt $(GRADE)/eco_extracted_timing.rpt

$(GRADE)/final.hash: $(GRADE)/eco.odb $(call grade_spefs,eco) flow/final.tcl FORCE
	$(hash_inputs)

$(GRADE)/final.odb: $(GRADE)/final.hash
	$(call run_stage,final,$(GRADE_OPENROAD) -log $(GRADE)/final.log flow/final.tcl,$(GRADE))
	$(PYTHON_EXE) scripts/layout_image.py $(GRADE)/final_boxes.txt $(GRADE)/final.png

grade-final: $(GRADE)/final.odb

# the GDS is written without dates, so that a rebuild gives the same file
$(GRADE)/gds.hash: $(GRADE)/final.odb scripts/stream_gds.py eco/gds_without_dates.py FORCE
	$(hash_inputs)

$(GRADE)/final.gds: $(GRADE)/gds.hash
	$(call run_stage,gds,klayout -b -r scripts/stream_gds.py -rd design_def=$(GRADE)/final.def -rd top=$(BLOCK) \
		-rd out_gds=$(GRADE)/streamed.gds -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)",$(GRADE))
	$(call run_stage,gds_dates,klayout -b -r eco/gds_without_dates.py -rd in_gds=$(GRADE)/streamed.gds -rd out_gds=$@,$(GRADE))
	@rm $(GRADE)/streamed.gds
	@tail -n 1 $(GRADE)/gds_dates.out
	klayout -zz -r scripts/layout_picture.py -rd gds=$@ -rd png=$(GRADE)/final_gds.png

grade-gds: $(GRADE)/final.gds
