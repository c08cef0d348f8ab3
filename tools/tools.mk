# Tool commands of the Keelson-ILF flow

# Synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, routing, final views, hand-off views, ECOs and the layout checks
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_RUN = laypnr -exit

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
PROVE_EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_INPUTS := tools/equiv.sh tools/equiv.yaml tools/netlist_without_ports.py
