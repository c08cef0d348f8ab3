# Target checks of Keelson-ILF

# Stage whose layout and netlist are checked, and the folder of the results
CHECK_STAGE ?= final
CHECKS_DIR ?= build/checks
CHECK_TOP = $(or $(TOP),keelson_ilf)
CHECK_SDC = constraints/$(CHECK_TOP)_func.sdc
CHECK_DEF = build/$(CHECK_STAGE)/$(CHECK_TOP).def
CHECK_NETLIST = build/$(CHECK_STAGE)/$(CHECK_TOP).v
CHECK_SPEF = $(wildcard build/$(CHECK_STAGE)/$(CHECK_TOP).spef)
CHECK_OPENROAD = openroad -exit -no_init -threads 4
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# Run one check into its folder, show its progress and figures, and pass only on its own PASS line
define run_check
	@mkdir -p $(2)
	@echo "$(1): started, log $(2)/$(1).log"
	@if ( $(3) ) > $(2)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	grep -E '^(FIGURE |PASS|FAIL|Error|[a-z][a-z -]*: )' $(2)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2)/$(1).log; then \
	    grep -q '^FAIL' $(2)/$(1).log || tail -5 $(2)/$(1).log; \
	    echo "$(1): FAIL"; exit 1; \
	fi; \
	echo "$(1): PASS"
endef

# Run one check on a bad input, and pass only when the check fails with its own FAIL line
define expect_fail
	@mkdir -p $(2)
	@if ( $(3) ) > $(2)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input, log $(2)/$(1).log"; exit 1; \
	fi; \
	if ! grep -q '^FAIL' $(2)/$(1).log; then \
	    tail -5 $(2)/$(1).log; echo "$(1): the check stopped without a verdict, log $(2)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): failed as expected: $$(grep -m1 '^FAIL' $(2)/$(1).log)"
endef

.PHONY: target-checks check-vt check-hold check-clock check-clock-SS check-clock-FF idle-power scan-sim four-state check-bad-inputs

target-checks: check-vt check-hold check-clock idle-power scan-sim four-state

$(CELL_MODELS): scripts/cell_models.tcl flow/config.tcl
	@mkdir -p $(dir $@)
	@env CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl

check-vt:
	$(call run_check,check_vt,$(CHECKS_DIR)/vt,env DESIGN=$(CHECK_DEF) TOP=$(CHECK_TOP) $(CHECK_OPENROAD) scripts/check_vt_share.tcl)

check-hold:
	$(call run_check,check_hold,$(CHECKS_DIR)/hold,env DESIGN=$(CHECK_DEF) TOP=$(CHECK_TOP) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl)

# Each corner in a session of its own, both run whatever the first gives
check-clock:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-clock-SS check-clock-FF

check-clock-SS check-clock-FF: check-clock-%:
	$(call run_check,check_clock_$*,$(CHECKS_DIR)/clock,env DESIGN=$(CHECK_DEF) TOP=$(CHECK_TOP) SDC=$(CHECK_SDC) SPEF=$(CHECK_SPEF) CORNER=$* OUT_DIR=$(CHECKS_DIR)/clock $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

idle-power: $(CELL_MODELS)
	$(call run_check,idle_power,$(CHECKS_DIR)/power,env NETLIST=$(CHECK_NETLIST) DESIGN=$(CHECK_DEF) TOP=$(CHECK_TOP) SDC=$(CHECK_SDC) SPEF=$(CHECK_SPEF) OUT_DIR=$(CHECKS_DIR)/power CELL_MODELS=$(CELL_MODELS) RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)" ACTIVITY_RUN="$(ACTIVITY_RUN)" scripts/idle_power.sh)

scan-sim: $(CELL_MODELS)
	$(call run_check,scan_sim,$(CHECKS_DIR)/scan,env NETLIST=$(CHECK_NETLIST) TOP=$(CHECK_TOP) OUT_DIR=$(CHECKS_DIR)/scan CELL_MODELS=$(CELL_MODELS) scripts/scan_sim.sh)

four-state:
	$(call run_check,four_state,$(CHECKS_DIR)/four_state,env OUT_DIR=$(CHECKS_DIR)/four_state RTL_FILES="$(RTL_FILES)" $(FOUR_STATE_RUN))

# Every check once on its bad input in tests/cases, each of which it must fail
BAD_DIR = $(CHECKS_DIR)/bad_inputs
check-bad-inputs: $(CELL_MODELS)
	$(call expect_fail,vt_share_bad,$(BAD_DIR),env DESIGN=tests/cases/vt_share_bad.v TOP=vt_share_bad $(CHECK_OPENROAD) scripts/check_vt_share.tcl)
	$(call expect_fail,hold_buffers_bad,$(BAD_DIR),env DESIGN=tests/cases/hold_buffers_bad.def TOP=hold_buffers_bad $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl)
	$(call expect_fail,clock_tree_bad,$(BAD_DIR),env DESIGN=tests/cases/clock_tree_bad.def TOP=clock_tree_bad SDC=tests/cases/single_clock.sdc CORNER=SS OUT_DIR=$(BAD_DIR)/clock $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)
	$(call expect_fail,idle_power_bad,$(BAD_DIR),env DESIGN=tests/cases/idle_power_bad.v TOP=idle_power_bad SDC=tests/cases/single_clock.sdc OUT_DIR=$(BAD_DIR)/power SCOPE=tb/dut IDLE_SAIF=tests/cases/idle_power_bad_idle.saif WORKLOAD_SAIF=tests/cases/idle_power_bad_workload.saif $(CHECK_OPENROAD) scripts/idle_power.tcl)
	$(call expect_fail,scan_shift_bad,$(BAD_DIR),env NETLIST=tests/cases/scan_shift_bad.v TOP=keelson_ilf OUT_DIR=$(BAD_DIR)/scan CELL_MODELS=$(CELL_MODELS) scripts/scan_sim.sh)
	$(call expect_fail,four_state_bad,$(BAD_DIR),env OUT_DIR=$(BAD_DIR)/four_state RTL_FILES=tests/cases/four_state_bad.sv $(FOUR_STATE_RUN))
	@echo "check-bad-inputs: every check failed its bad input"

# Each working-buffer assertion once on a broken copy of the RTL, then the unbroken copy without a message
.PHONY: assertion-checks
assertion-checks:
	scripts/assertion_checks.sh
