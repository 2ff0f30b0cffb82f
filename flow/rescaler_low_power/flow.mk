# the low-power layout: release 1.1's placement, with its own clock tree and everything after it in a build
# folder of its own, so that releases 1.1 and 1.2 rebuild unchanged
LOW_BLOCK := $(BLOCK)_low_power
LOW := build/$(LOW_BLOCK)
LOW_FLOW := flow/kit.tcl flow/common.tcl $(BLOCK_SETUP) flow/$(LOW_BLOCK)/setup.tcl
# the stages run at a thread count of their own, so that a rebuild at any THREADS gives the same layout
LOW_THREADS := 7
LOW_OPENROAD := BLOCK=$(LOW_BLOCK) BUILD_DIR=$(LOW) THREADS=$(LOW_THREADS) openroad -no_init -no_splash -exit -threads $(LOW_THREADS)

.PHONY: low-power-cts low-power-global-route low-power-route low-power-final low-power-gds

$(LOW)/place.odb: $(BUILD)/place.odb
	@mkdir -p $(LOW)
	cp $< $@

$(LOW)/cts.hash: $(LOW)/place.odb flow/cts.tcl flow/repair.tcl flow/$(BLOCK)/clock.tcl flow/$(LOW_BLOCK)/clock.tcl $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(LOW)/cts.odb: $(LOW)/cts.hash
	$(call run_stage,cts,$(LOW_OPENROAD) -log $(LOW)/cts.log flow/cts.tcl,$(LOW))
	@cat $(LOW)/cts_timing.rpt

low-power-cts: $(LOW)/cts.odb

$(LOW)/global_route.hash: $(LOW)/cts.odb flow/global_route.tcl flow/repair.tcl flow/$(BLOCK)/route.tcl flow/$(LOW_BLOCK)/route.tcl $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(LOW)/global_route.odb: $(LOW)/global_route.hash
	$(call run_stage,global_route,$(LOW_OPENROAD) -log $(LOW)/global_route.log flow/global_route.tcl,$(LOW))
	@cat $(LOW)/global_route_timing.rpt

low-power-global-route: $(LOW)/global_route.odb

$(LOW)/route.hash: $(LOW)/global_route.odb flow/route.tcl flow/$(BLOCK)/route.tcl flow/$(LOW_BLOCK)/route.tcl $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(LOW)/route.odb: $(LOW)/route.hash
	$(call run_stage,route,$(LOW_OPENROAD) -log $(LOW)/route.log flow/route.tcl,$(LOW))
	@grep -h "Total number of violations\|antenna" $(LOW)/route.log | tail -n 4

low-power-route: $(LOW)/route.odb

low_spefs = $(LOW)/$(1).spef $(foreach corner,$(EXTRACT_CORNERS),$(LOW)/$(1)_$(corner).spef)
LOW_ECO_SETTINGS := flow/$(BLOCK)/eco.tcl flow/$(LOW_BLOCK)/eco.tcl

$(LOW)/route_extracted.hash: $(LOW)/route.odb flow/extract.tcl $(LOW_ECO_SETTINGS) $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(call low_spefs,route) &: $(LOW)/route_extracted.hash
	$(call run_stage,route_extracted,EXTRACT_STAGE=route $(LOW_OPENROAD) -log $(LOW)/route_extracted.log flow/extract.tcl,$(LOW))

$(LOW)/eco.hash: $(LOW)/route.odb $(call low_spefs,route) flow/eco.tcl $(LOW_ECO_SETTINGS) flow/$(BLOCK)/route.tcl flow/$(LOW_BLOCK)/route.tcl $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(LOW)/eco.odb: $(LOW)/eco.hash
	$(call run_stage,eco,$(LOW_OPENROAD) -log $(LOW)/eco.log flow/eco.tcl,$(LOW))
	@grep "^eco:" $(LOW)/eco.log

$(LOW)/eco_extracted.hash: $(LOW)/eco.odb flow/extract.tcl $(LOW_ECO_SETTINGS) $(LOW_FLOW) $(SDC) FORCE
	$(hash_inputs)

$(call low_spefs,eco) &: $(LOW)/eco_extracted.hash
	$(call run_stage,eco_extracted,EXTRACT_STAGE=eco $(LOW_OPENROAD) -log $(LOW)/eco_extracted.log flow/extract.tcl,$(LOW))
	@cat $(LOW)/eco_before_timing.rpt $(LOW)/eco_extracted_timing.rpt

$(LOW)/final.hash: $(LOW)/eco.odb $(call low_spefs,eco) flow/final.tcl FORCE
	$(hash_inputs)

$(LOW)/final.odb: $(LOW)/final.hash
	$(call run_stage,final,$(LOW_OPENROAD) -log $(LOW)/final.log flow/final.tcl,$(LOW))
	$(PYTHON_EXE) scripts/layout_image.py $(LOW)/final_boxes.txt $(LOW)/final.png

low-power-final: $(LOW)/final.odb

# the GDS is written without dates, so that a rebuild gives the same file
$(LOW)/gds.hash: $(LOW)/final.odb scripts/stream_gds.py eco/gds_without_dates.py FORCE
	$(hash_inputs)

$(LOW)/final.gds: $(LOW)/gds.hash
	$(call run_stage,gds,klayout -b -r scripts/stream_gds.py -rd design_def=$(LOW)/final.def -rd top=$(BLOCK) \
		-rd out_gds=$(LOW)/streamed.gds -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)",$(LOW))
	$(call run_stage,gds_dates,klayout -b -r eco/gds_without_dates.py -rd in_gds=$(LOW)/streamed.gds -rd out_gds=$@,$(LOW))
	@rm $(LOW)/streamed.gds
	@tail -n 1 $(LOW)/gds_dates.out
	klayout -zz -r scripts/layout_picture.py -rd gds=$@ -rd png=$(LOW)/final_gds.png

low-power-gds: $(LOW)/final.gds
