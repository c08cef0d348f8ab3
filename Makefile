# Keelson-ILF build

include tools/tools.mk
include tools/checks_tools.mk

TOP := keelson_ilf
FLOW_SDC := constraints/keelson_ilf_func.sdc
SHIFT_SDC := constraints/keelson_ilf_shift.sdc

# RTL in the order of design.json, else the package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ilf_pkg.sv $(filter-out rtl/ilf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Luma lines filtered per cycle. The RTL stops at elaboration on any value but 8, the default
LUMA_LINES ?=
TOP_PARAMETERS := $(if $(LUMA_LINES),LUMA_LINES=$(LUMA_LINES))
VARIANT := $(if $(LUMA_LINES),_luma$(LUMA_LINES))

SYNTH_DIR := build/synth$(VARIANT)
FLOORPLAN_DIR := build/floorplan$(VARIANT)
PLACE_DIR := build/place$(VARIANT)
CHECK_DIR := build/check_floorplan$(VARIANT)
EQUIV_DIR := build/equiv$(VARIANT)
CTS_DIR := build/cts$(VARIANT)
GLOBAL_ROUTE_DIR := build/global_route$(VARIANT)
ROUTE_DIR := build/route$(VARIANT)
FINAL_DIR := build/final$(VARIANT)
HANDOFF_DIR := build/handoff$(VARIANT)
ECO_DIR := build/eco$(VARIANT)

# Key each stage by the content of its inputs and of the stage before, so that dates play no part
content_key = $(shell (cat $(1) /dev/null; echo '$(2)') | sha256sum | cut -c1-16)
SYNTH_KEY := $(call content_key,$(RTL_FILES) tools/synth.tcl flow/config.tcl $(FLOW_SDC),$(TOP) $(TOP_PARAMETERS) $(SYNTHESIS_VERSION))
FLOORPLAN_INPUTS := flow/config.tcl flow/setup.tcl flow/checks.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl $(FLOW_SDC)
FLOORPLAN_KEY := $(call content_key,$(FLOORPLAN_INPUTS),$(SYNTH_KEY) $(LAYOUT_VERSION))
PLACE_KEY := $(call content_key,flow/place.tcl flow/scan_stitch.tcl,$(FLOORPLAN_KEY))
CHECK_KEY := $(call content_key,scripts/check_floorplan.tcl,$(PLACE_KEY))
EQUIV_KEY := $(call content_key,$(EQUIVALENCE_INPUTS) $(RTL_FILES),$(PLACE_KEY) $(EQUIVALENCE_VERSION))
CTS_KEY := $(call content_key,flow/corners.tcl flow/cts.tcl flow/sram_clock.tcl $(SHIFT_SDC),$(PLACE_KEY) $(CTS_OPTIONS))
GLOBAL_ROUTE_KEY := $(call content_key,flow/global_route.tcl,$(CTS_KEY))
ROUTE_KEY := $(call content_key,flow/route.tcl flow/edits.tcl,$(GLOBAL_ROUTE_KEY) $(HOLD_PAD_OPTIONS))
ECO_KEY := $(call content_key,flow/eco.tcl flow/edits.tcl $(wildcard eco/*.tcl),$(ROUTE_KEY) $(HOLD_PAD_OPTIONS))
FINAL_KEY := $(call content_key,flow/finish.tcl flow/merge_gds.py,$(ECO_KEY))
HANDOFF_KEY := $(call content_key,flow/handoff.tcl $(FLOW_SDC) $(SHIFT_SDC),$(FINAL_KEY))

SYNTH_DONE := $(SYNTH_DIR)/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)
PLACE_DONE := $(PLACE_DIR)/done.$(PLACE_KEY)
CHECK_DONE := $(CHECK_DIR)/done.$(CHECK_KEY)
EQUIV_DONE := $(EQUIV_DIR)/done.$(EQUIV_KEY)
CTS_DONE := $(CTS_DIR)/done.$(CTS_KEY)
GLOBAL_ROUTE_DONE := $(GLOBAL_ROUTE_DIR)/done.$(GLOBAL_ROUTE_KEY)
ROUTE_DONE := $(ROUTE_DIR)/done.$(ROUTE_KEY)
FINAL_DONE := $(FINAL_DIR)/done.$(FINAL_KEY)
HANDOFF_DONE := $(HANDOFF_DIR)/done.$(HANDOFF_KEY)
ECO_DONE := $(ECO_DIR)/done.$(ECO_KEY)

# Run a stage: fresh folder, log, elapsed time, and the log's end on failure
define run_stage
	@echo "$(1): started"
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); \
	if $(3) > $(2)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(2)/$(1).log"; \
	else \
	    tail -40 $(2)/$(1).log; echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, log $(2)/$(1).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan place check-floorplan equiv ci-flow picture ci unit

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
check-floorplan: $(CHECK_DONE)
equiv: $(EQUIV_DONE)
ci-flow: synth place check-floorplan equiv

$(SYNTH_DONE):
	$(call run_stage,synth,$(SYNTH_DIR),env TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(FLOW_SDC) TOP_PARAMETERS="$(TOP_PARAMETERS)" $(SYNTHESIZE))
	@cat $(SYNTH_DIR)/summary.txt
	@touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	$(call run_stage,floorplan,$(FLOORPLAN_DIR),env TOP=$(TOP) STAGE_DIR=$(FLOORPLAN_DIR) FLOW_SDC=$(FLOW_SDC) NETLIST=$(SYNTH_DIR)/$(TOP).v $(LAYOUT_RUN) flow/floorplan.tcl)
	@grep "^floorplan: \|^macros: south\|^scan: " $(FLOORPLAN_DIR)/floorplan.log
	@touch $@

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	$(call run_stage,place,$(PLACE_DIR),env TOP=$(TOP) STAGE_DIR=$(PLACE_DIR) FLOW_SDC=$(FLOW_SDC) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/place.tcl)
	@cat $(PLACE_DIR)/place.txt
	@grep -A12 "Final congestion report" $(PLACE_DIR)/place.log | grep "^Layer\|^Total" | sed 's/^/global route: /'
	@grep "GRT-9011" $(PLACE_DIR)/place.log | tail -1 | sed 's/^/global route: /'
	@touch $@

$(CHECK_DONE): | $(PLACE_DONE)
	$(call run_stage,check_floorplan,$(CHECK_DIR),env TOP=$(TOP) PLACED_DB=$(PLACE_DIR)/$(TOP).odb FLOORPLAN_RECORD=$(FLOORPLAN_DIR)/floorplan.txt $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@grep "^check\|^PASS\|^FAIL" $(CHECK_DIR)/check_floorplan.log
	@touch $@

$(EQUIV_DONE): | $(PLACE_DONE)
	$(call run_stage,equiv,$(EQUIV_DIR),env TOP=$(TOP) EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(RTL_FILES)" TOP_PARAMETERS="$(TOP_PARAMETERS)" NETLIST=$(PLACE_DIR)/$(TOP).v SYNTH_DIR=$(SYNTH_DIR) $(PROVE_EQUIVALENCE))
	@tail -3 $(EQUIV_DIR)/equiv.log
	@touch $@

# Clock tree, routing, the final layout and the hand-off views. KLayout's Python module merges the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: cts global-route route gds handoff eco doc-picture
cts: $(CTS_DONE)
global-route: $(GLOBAL_ROUTE_DONE)
route: $(ROUTE_DONE)
gds: $(FINAL_DONE)
handoff: $(HANDOFF_DONE)
eco: $(ECO_DONE)

$(CTS_DONE): | $(PLACE_DONE)
	$(call run_stage,cts,$(CTS_DIR),env $(LAYOUT_OPTIONS) TOP=$(TOP) STAGE_DIR=$(CTS_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) PLACED_DB=$(PLACE_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/cts.tcl)
	@grep "^cts: \|^sram clock: [a-z]* round" $(CTS_DIR)/cts.log
	@touch $@

$(GLOBAL_ROUTE_DONE): | $(CTS_DONE)
	$(call run_stage,global_route,$(GLOBAL_ROUTE_DIR),env TOP=$(TOP) STAGE_DIR=$(GLOBAL_ROUTE_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) CTS_DB=$(CTS_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/global_route.tcl)
	@grep "^global route: " $(GLOBAL_ROUTE_DIR)/global_route.log
	@touch $@

$(ROUTE_DONE): | $(GLOBAL_ROUTE_DONE)
	$(call run_stage,route,$(ROUTE_DIR),env $(LAYOUT_OPTIONS) TOP=$(TOP) STAGE_DIR=$(ROUTE_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/route.tcl)
	@grep "^route: " $(ROUTE_DIR)/route.log
	@touch $@

$(FINAL_DONE): | $(ECO_DONE)
	$(call run_stage,finish,$(FINAL_DIR),env TOP=$(TOP) STAGE_DIR=$(FINAL_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) ROUTED_DB=$(ECO_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/finish.tcl)
	@env STAGE_DIR=$(FINAL_DIR) TOP=$(TOP) $(KLAYOUT_PYTHON) flow/merge_gds.py > $(FINAL_DIR)/merge_gds.log 2>&1 || (tail -20 $(FINAL_DIR)/merge_gds.log; exit 1)
	@grep "^finish: \|^gds: " $(FINAL_DIR)/finish.log $(FINAL_DIR)/merge_gds.log
	@touch $@

$(HANDOFF_DONE): | $(FINAL_DONE)
	@echo "handoff: started"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for corner in slow fast; do \
	    for view in timing func shift; do \
	        log=$(HANDOFF_DIR)/handoff_$${corner}_$$view.log; \
	        env TOP=$(TOP) STAGE_DIR=$(HANDOFF_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) FINAL_DIR=$(FINAL_DIR) CORNER=$$corner VIEW=$$view \
	            $(LAYOUT_RUN) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; echo "handoff: FAILED, log $$log"; exit 1; }; \
	        grep "^handoff: " $$log; \
	    done; \
	done
	@cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(HANDOFF_DIR)/
	@echo "handoff: done, views in $(HANDOFF_DIR):" $$(cd $(HANDOFF_DIR) && ls *.gds *.lef *.v *.spef *.lib *.sdc)
	@touch $@

$(ECO_DONE): | $(ROUTE_DONE)
	$(call run_stage,eco,$(ECO_DIR),env $(LAYOUT_OPTIONS) TOP=$(TOP) STAGE_DIR=$(ECO_DIR) FLOW_SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) ROUTED_DB=$(ROUTE_DIR)/$(TOP).odb $(LAYOUT_RUN) flow/eco.tcl)
	@grep "^eco: " $(ECO_DIR)/eco.log
	@touch $@

# Picture of the placed design, drawn by OpenROAD from the DEF, and the README's picture of the final layout,
# reduced to 1,000 pixels and 128 colours
picture: | $(PLACE_DONE)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE=$(PLACE_DIR)/$(TOP).png openroad -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	@echo "picture: $(PLACE_DIR)/$(TOP).png"

doc-picture: | $(FINAL_DONE)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE=$(FINAL_DIR)/$(TOP).png openroad -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@convert $(FINAL_DIR)/$(TOP).png -resize 1000x -colors 128 doc/images/layout.png
	@echo "picture: doc/images/layout.png"

# Landing checks: unit benches, sign-off's function checks, the flow through placement with its checks and
# equivalence, and sign-off's early check of the placed design
SIGNOFF_CONFIG := signoff/$(TOP).toml
ci:
	scripts/ci.sh

# Unit benches of the RTL units and the model, with the working buffer's cases generated into the build folder
unit:
	scripts/unit_benches.sh

# Target checks that sign-off does not make
include scripts/checks.mk

# The synthesized netlist proved against the RTL. With sign-off's proof of the final netlist against the
# synthesized one, it stands in for sign-off's comparison of the final netlist with the RTL (signoff/pending).
.PHONY: equiv-synth
equiv-synth: | $(SYNTH_DONE)
	$(call run_stage,equiv_synth,build/equiv_synth$(VARIANT),env TOP=$(TOP) EQUIV_DIR=build/equiv_synth$(VARIANT) RTL_FILES="$(RTL_FILES)" TOP_PARAMETERS="$(TOP_PARAMETERS)" NETLIST=$(SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(SYNTH_DIR) $(PROVE_EQUIVALENCE))
	@tail -3 build/equiv_synth$(VARIANT)/equiv_synth.log

# Whole sign-off: rebuild to GDS and the hand-off views, run the sign-off command, then the project's own
# target checks on the final layout
.PHONY: signoff
signoff: handoff
	-signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory check-floorplan equiv-synth check-vt check-hold check-clock scan-sim four-state idle-power
