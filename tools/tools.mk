# Tool commands of the Keelson-ILF flow

# Synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, routing, final views, hand-off views, ECOs and the layout checks
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_RUN = laypnr -exit

# The layout tool's own options, which the clock tree, route and ECO scripts take from the environment: the
# tree's skew and slew aims in ps, and hold repair that pads only the ends under the margin
CTS_OPTIONS := -max_skew 40 -max_slew 60
HOLD_PAD_OPTIONS := -hold_missed_only
LAYOUT_OPTIONS = CTS_OPTIONS="$(CTS_OPTIONS)" HOLD_PAD_OPTIONS="$(HOLD_PAD_OPTIONS)"

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
PROVE_EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_INPUTS := tools/equiv.sh tools/equiv.yaml tools/netlist_without_ports.py
