# release 1.2: a metal-only ECO on release 1.1's final database, which the rules above rebuild unchanged
ECO := build/$(BLOCK)_eco
ECO_BENCH := $(ECO)/bench
ECO_PROBE := $(BUILD)/antenna_probe
# the jumper is drawn into its own net alone, so no other net may change
ECO_REROUTE_LIMIT := 1

.PHONY: eco-bench eco-metal

# the antenna probe of release 1.1's GDS names the gates that the ECO mends
$(BUILD)/probe.hash: $(BUILD)/final.gds scripts/antenna_probe.sh FORCE
	$(hash_inputs)

$(ECO_PROBE)/markers.txt: $(BUILD)/probe.hash
	$(call run_stage,probe,scripts/antenna_probe.sh $(BUILD)/final.gds $(BLOCK) $(ECO_PROBE))
	@tail -n 1 $(BUILD)/probe.out

# jumper routes on the probe's nets, every other wire as release 1.1 routed it
$(ECO)/eco.hash: $(BUILD)/final.odb $(BUILD)/final.def $(ECO_PROBE)/markers.txt eco/antenna_jumper.py $(FLOW_COMMON) flow/$(BLOCK)/route.tcl FORCE
	$(hash_inputs)

$(ECO)/final.odb: $(ECO)/eco.hash
	$(call run_stage,eco,BUILD_DIR=$(ECO) ECO_START=$(BUILD)/final.odb ECO_DEF=$(BUILD)/final.def ECO_MARKERS=$(ECO_PROBE)/markers.txt \
		ECO_REROUTE_LIMIT=$(ECO_REROUTE_LIMIT) $(OPENROAD) -python eco/antenna_jumper.py,$(ECO))
	@grep "^eco:" $(ECO)/eco.out
	$(PYTHON_EXE) scripts/layout_image.py $(ECO)/final_boxes.txt $(ECO)/final.png

# the GDS as release 1.1 streams it, written again without dates
$(ECO)/gds.hash: $(ECO)/final.odb scripts/stream_gds.py eco/gds_without_dates.py FORCE
	$(hash_inputs)

$(ECO)/final.gds: $(ECO)/gds.hash
	$(call run_stage,gds,klayout -b -r scripts/stream_gds.py -rd design_def=$(ECO)/final.def -rd top=$(BLOCK) \
		-rd out_gds=$(ECO)/streamed.gds -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)",$(ECO))
	$(call run_stage,gds_dates,klayout -b -r eco/gds_without_dates.py -rd in_gds=$(ECO)/streamed.gds -rd out_gds=$@,$(ECO))
	@rm $(ECO)/streamed.gds
	@tail -n 1 $(ECO)/gds_dates.out
	klayout -zz -r scripts/layout_picture.py -rd gds=$@ -rd png=$(ECO)/final_gds.png

eco-metal: $(ECO)/final.gds

# the bench with the ECO's checks: the frozen bench, patched in a copy, and a design file that names the copy
$(ECO_BENCH)/design.json: design.json tb/rescaler_tb.sv eco/rescaler_tb.patch
	@mkdir -p $(ECO_BENCH)
	cp tb/rescaler_tb.sv $(ECO_BENCH)/rescaler_tb.sv
	patch -s $(ECO_BENCH)/rescaler_tb.sv eco/rescaler_tb.patch
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
		design["bench"]["files"] = [sys.argv[2] if path == "tb/rescaler_tb.sv" else path for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_BENCH)/rescaler_tb.sv

eco-bench: $(ECO_BENCH)/design.json
