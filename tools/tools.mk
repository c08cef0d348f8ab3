# Tool commands of the Keelson-ILF flow

# Synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, routing, final views, hand-off views, ECOs and the layout checks
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_RUN = laypnr -exit

# The layout tool's own options, which the clock tree, route and ECO scripts take from the environment: the
# tree's skew and slew aims in ps and its copies of clock gates near their registers, hold repair that pads
# only the ends under the margin, and the ECO stage's price of area for setup
CTS_OPTIONS := -max_skew 40 -max_slew 60 -clone_clock_gates
HOLD_PAD_OPTIONS := -hold_missed_only
ECO_SETUP_CONFIG := -area_per_period 20 -close_reachable 1
LAYOUT_OPTIONS = CTS_OPTIONS="$(CTS_OPTIONS)" HOLD_PAD_OPTIONS="$(HOLD_PAD_OPTIONS)" ECO_SETUP_CONFIG="$(ECO_SETUP_CONFIG)"

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
PROVE_EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_INPUTS := tools/equiv.sh tools/equiv.yaml tools/netlist_without_ports.py
