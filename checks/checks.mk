CHECK_DATABASE ?= $(RELEASE)/final.odb
CHECK_OUT ?= $(RELEASE)/checks
CHECK_SPEF ?=
UNBUILT_DATABASE ?= $(BUILD)/place.odb
BROKEN_CHAIN ?= 3

.PHONY: check-scan-shift check-scan-shift-bad check-clocks check-clocks-bad check-mutant-proof check-mutant-proof-bad probe-antenna \
	check-models check-models-bad

# a check judges the database as it stands, and builds none
scan_shift = OPENROAD="$(OPENROAD)" THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) checks/scan_shift.sh

# shift-mode simulation of every scan chain in the database's netlist
check-scan-shift:
	$(scan_shift) $(CHECK_DATABASE) $(CHECK_OUT)/scan_shift

# the same simulation must fail on the broken chain, and on no other
check-scan-shift-bad:
	@mkdir -p $(CHECK_OUT)
	@log=$(CHECK_OUT)/scan_shift_bad.log; \
	if $(scan_shift) $(CHECK_DATABASE) $(CHECK_OUT)/scan_shift_bad $(BROKEN_CHAIN) > $$log 2>&1; then \
		cat $$log; echo "the scan simulation accepted a broken chain"; exit 1; \
	elif [ "$$(grep -c '^chain .*FAIL$$' $$log)" = 1 ] && grep -q '^chain $(BROKEN_CHAIN): .*FAIL$$' $$log \
		&& [ "$$(tail -n 1 $$log)" = "SCAN FAIL" ]; then \
		grep -E '^(broken|chain $(BROKEN_CHAIN):|SCAN)' $$log; \
		echo "the scan simulation rejected the broken chain, as it must"; \
	else \
		cat $$log; echo "the scan simulation failed, but not on the broken chain alone"; exit 1; \
	fi

# clock arrivals, skew and utilization against the limits in the block's setup
clock_report = CHECK_DATABASE=$(1) CHECK_REPORT=$(CHECK_OUT)/$(2).rpt BUILD_DIR=$(CHECK_OUT) \
	$(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) $(3) $(OPENROAD) checks/clock_report.tcl > $(CHECK_OUT)/$(2).log 2>&1

check-clocks:
	@mkdir -p $(CHECK_OUT)
	@if $(call clock_report,$(CHECK_DATABASE),clock_report) \
		&& [ "$$(tail -n 1 $(CHECK_OUT)/clock_report.rpt)" = "CLOCKS PASS" ]; then \
		cat $(CHECK_OUT)/clock_report.rpt; \
	else \
		tail -n 30 $(CHECK_OUT)/clock_report.log; exit 1; \
	fi

# the report must reject limits lowered below the database's figures, and a database without a clock tree
check-clocks-bad:
	@mkdir -p $(CHECK_OUT)
	@if $(call clock_report,$(CHECK_DATABASE),clock_report_low_limits,CHECK_CLOCK_SKEW_MAX=0.01 \
		CHECK_CLOCK_LATENCY_MAX=0.1 CHECK_UTILIZATION_MAX=0.1); then \
		cat $(CHECK_OUT)/clock_report_low_limits.log; echo "the clock report accepted lowered limits"; exit 1; \
	elif grep -q '^clocks: .* skew .* over the limit' $(CHECK_OUT)/clock_report_low_limits.log \
		&& grep -q '^clocks: .* latency .* over the limit' $(CHECK_OUT)/clock_report_low_limits.log \
		&& grep -q '^clocks: utilization .* over the limit' $(CHECK_OUT)/clock_report_low_limits.log; then \
		grep -E '^(clocks:|CLOCKS)' $(CHECK_OUT)/clock_report_low_limits.log; \
		echo "the clock report rejected the lowered limits, as it must"; \
	else \
		tail -n 30 $(CHECK_OUT)/clock_report_low_limits.log; echo "the clock report failed for another reason"; exit 1; \
	fi
	@if $(call clock_report,$(UNBUILT_DATABASE),clock_report_unbuilt); then \
		cat $(CHECK_OUT)/clock_report_unbuilt.log; echo "the clock report accepted a database without a tree"; exit 1; \
	elif grep -q '^clocks: .* has no tree' $(CHECK_OUT)/clock_report_unbuilt.log; then \
		grep -E '^clocks: .* has no tree|^CLOCKS' $(CHECK_OUT)/clock_report_unbuilt.log; \
		echo "the clock report rejected a database without a tree, as it must"; \
	else \
		tail -n 30 $(CHECK_OUT)/clock_report_unbuilt.log; echo "the clock report failed for another reason"; exit 1; \
	fi

# sequential equivalence proof of mutant 3 of the sign-off's draw, release 1.1's stand-in for the tool's proof of it,
# which release 1.2's bench no longer needs; it must reject a mutant that changes an output
check-mutant-proof:
	@mkdir -p $(CHECK_OUT)
	@log=$(CHECK_OUT)/mutant_proof.log; \
	if PYTHON=$(PYTHON) checks/mutant_proof.sh mutant3 $(CHECK_OUT)/mutant_proof > $$log 2>&1; then \
		tail -n 2 $$log; \
	else \
		tail -n 12 $$log; exit 1; \
	fi

check-mutant-proof-bad:
	@mkdir -p $(CHECK_OUT)
	@log=$(CHECK_OUT)/mutant_proof_bad.log; \
	if PYTHON=$(PYTHON) checks/mutant_proof.sh bad $(CHECK_OUT)/mutant_proof_bad > $$log 2>&1; then \
		tail -n 2 $$log; echo "the proof accepted a mutant that changes an output"; exit 1; \
	elif [ "$$(tail -n 1 $$log)" = "PROOF FAIL" ]; then \
		tail -n 2 $$log; echo "the proof rejected the changed mutant, as it must"; \
	else \
		tail -n 12 $$log; echo "the proof failed on the changed mutant without deciding it"; exit 1; \
	fi

# antenna probe of the final GDS with a stricter copy of the kit's antenna deck, which sign-off does not run; it
# lists each marker with its cumulative ratio and fails only when the deck cannot run (about 40 minutes on one core)
probe-antenna: $(RELEASE)/final.gds
	scripts/antenna_probe.sh $(RELEASE)/final.gds $(BLOCK) $(CHECK_OUT)/antenna_probe

# the project's SRAM and clock gate models (eco/), which the sign-off bench runs in place of the kit's, against the
# kit's models of the same cells on the same stimulus, cycle by cycle
check-models:
	checks/model_agreement.sh good build/checks/models

# the same comparison must reject copies of the models with one fault each, in the SRAM and in the clock gate
MODEL_FAULTS := bad-write-through bad-bit-mask
check-models-bad:
	@mkdir -p build/checks
	@for case in $(MODEL_FAULTS); do \
		log=build/checks/models_$$case.log; \
		if checks/model_agreement.sh $$case build/checks/models_$$case > $$log 2>&1; then \
			cat $$log; echo "the model comparison accepted the faulty copies of $$case"; exit 1; \
		elif grep -Eq '^sram: [0-9]+ samples of A_DOUT compared, [1-9][0-9]* differ' $$log \
			&& grep -Eq '^clock gate: [0-9]+ samples of GCLK compared, [1-9][0-9]* differ' $$log \
			&& [ "$$(tail -n 1 $$log)" = "MODELS FAIL" ]; then \
			grep -E '^(fault|sram|clock gate|MODELS)' $$log; \
			echo "the model comparison rejected the faulty copies of $$case, as it must"; \
		else \
			cat $$log; echo "the model comparison failed on $$case without finding the faults"; exit 1; \
		fi; \
	done
