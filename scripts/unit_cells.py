#!/usr/bin/env python3
# Cells, flops and cell area per unit
import glob
import gzip
import os
import re
import sys

TOP_LEVEL = "Top level"
PORT_MERGE = "Port merge"
WRAPPERS = "Wrappers and synchronizers"
SHARED = "Shared between units"

# Units by instance path, the longer prefix first; a second part must follow somewhere below the prefix
UNITS = [
    ("buffer.passes.luma_filter.segment", ".decision.", "Edge decisions"),
    ("buffer.passes.luma_filter", "", "Luma filter array"),
    ("buffer.passes.chroma", "", "Chroma filter"),
    ("buffer.output_stage.sao", "", "SAO"),
    ("buffer.staging", "", "Input staging"),
    ("buffer.packing", "", "Packing stage"),
    ("buffer.rows", "", "Above-row ports"),
    ("buffer.passes", "", "Pass engine control"),
    ("buffer.output_stage", "", "SAO output stage control"),
    ("buffer", "", PORT_MERGE),
    ("scheduler", "", "Edge scheduler"),
    ("boundary_strength", "", "Boundary strength"),
    ("bridge", "", "APB bridge"),
    ("registers", "", "Registers"),
]

# Rows of the table
ROWS = [
    ("Boundary strength", ["Boundary strength"]),
    ("Edge decisions", ["Edge decisions"]),
    ("Luma filter array", ["Luma filter array"]),
    ("Chroma filter", ["Chroma filter"]),
    ("SAO", ["SAO"]),
    ("CTU buffer and scheduler", ["Input staging", "Packing stage", "Above-row ports", "Pass engine control",
                                  "SAO output stage control", "Edge scheduler", PORT_MERGE]),
    ("Control", ["APB bridge", "Registers"]),
    (WRAPPERS, [WRAPPERS]),
    (TOP_LEVEL, [TOP_LEVEL]),
    (SHARED, [SHARED]),
]


# Read the area, pin directions and kind of every library cell
def read_liberty(paths):
    cells = {}
    direction = re.compile(r"direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            area = float(re.search(r"\barea\s*:\s*([\d.]+)", chunk).group(1))
            pins = {}
            for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk):
                pins[match.group(1)] = direction.search(chunk, match.end()).group(1)
            if re.search(r"\bff\s*\(|\blatch\s*\(", chunk):
                kind = "flop"
            elif "clock_gating_integrated_cell" in chunk:
                kind = "gate"
            elif name.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "logic"
            cells[name] = {"area": area, "pins": pins, "kind": kind}
    return cells


# Split a port connection into its nets, without constants
def nets_of(expression):
    expression = expression.strip().lstrip("{").rstrip("}")
    return [part for part in re.findall(r"\\\S+|[^,\s]+", expression) if not re.match(r"\d+'[bhd]", part)]


# Read each module's ports and instances
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.findall(r"^module .*?^endmodule", text, re.S | re.M):
        name = re.match(r"module\s+(\S+?)\s*\(", body).group(1)
        ports = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                ports[port.strip()] = direction
        instances = []
        for master, instance, connections in re.findall(r"^  ([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)^  \);", body,
                                                        re.S | re.M):
            pins = {pin: nets_of(net) for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=,?\s*$)", connections, re.M)}
            instances.append((master, instance.lstrip("\\"), pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


# Name the unit of an instance path
def unit_of(path):
    for prefix, inner, unit in UNITS:
        if path == prefix or path.startswith((prefix + ".", prefix + "[")):
            if not inner or inner in path[len(prefix):]:
                return unit
    return TOP_LEVEL


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/keelson_ilf.v"
    top = sys.argv[2] if len(sys.argv) > 2 else "keelson_ilf"
    if "FLOW_HOME" not in os.environ or not os.path.isfile(netlist):
        print(f"unit cells: error, needs FLOW_HOME for the kit's Liberty files and the netlist {netlist}")
        sys.exit(1)

    # Read the slow-corner Liberty files of the cells and the SRAMs
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    lib_files = [path for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
                 if "FAKE" not in path and "SRAM" not in path]
    lib_files += sorted(glob.glob(os.path.join(lib_dir, "fakeram*.lib")))
    library = read_liberty(lib_files)
    modules = read_netlist(netlist)
    unknown = {master for module in modules.values() for master, _, _ in module["instances"]
               if master not in library and master not in modules}
    if top not in modules or unknown:
        print(f"unit cells: error, no module {top} or no library cell for {', '.join(sorted(unknown))}")
        sys.exit(1)
    print(f"unit cells: {netlist}, {len(modules)} modules, {len(modules[top]['instances']):,} top-level instances")

    # Count cells, flops and area of a module with everything below it
    def flat_counts(module):
        counts = [0, 0, 0.0]
        for master, _, _ in modules[module]["instances"]:
            if master in modules:
                counts = [a + b for a, b in zip(counts, flat_counts(master))]
            elif library[master]["kind"] != "macro":
                counts = [counts[0] + 1, counts[1] + (library[master]["kind"] == "flop"),
                          counts[2] + library[master]["area"]]
        return counts

    totals = {}
    srams = {}

    def add(unit, counts):
        totals[unit] = [a + b for a, b in zip(totals.get(unit, [0, 0, 0.0]), counts)]

    # Count each named instance in its unit, and wrapper contents (clock gates, synchronizers, reset
    # synchronizers and SRAMs) as wrappers. A named instance also marks the unit of the logic around it.
    label = {port: TOP_LEVEL for port in modules[top]["ports"]}
    drivers = {}
    sinks = {}
    anonymous = {}
    for master, instance, pins in modules[top]["instances"]:
        if master in modules:
            directions = modules[master]["ports"]
            kind = "module"
        else:
            directions = library[master]["pins"]
            kind = library[master]["kind"]
        for pin, nets in pins.items():
            for net in nets:
                if directions[pin] == "output":
                    drivers[net] = instance
                else:
                    sinks.setdefault(net, []).append(instance)
        if re.fullmatch(r"_\d+_", instance) and kind == "logic":
            anonymous[instance] = master
            continue
        label[instance] = unit_of(instance)
        if kind == "macro":
            srams.setdefault(label[instance], []).append(library[master]["area"])
        elif kind == "module":
            add(WRAPPERS, flat_counts(master))
        elif kind == "gate":
            add(WRAPPERS, [1, 0, library[master]["area"]])
        else:
            add(label[instance], [1, int(kind == "flop"), library[master]["area"]])

    # Find the neighbours of an anonymous cell, with nets on top-level ports taken as those ports
    def port_of(net):
        port = re.sub(r"\[\d+\]$", "", net)
        return [port] if port in modules[top]["ports"] else []

    fanout = {}
    fanin = {}
    for master, instance, pins in modules[top]["instances"]:
        if instance in anonymous:
            directions = library[master]["pins"]
            fanout[instance] = [other for pin, nets in pins.items() if directions[pin] == "output"
                                for net in nets for other in sinks.get(net, []) + port_of(net)]
            fanin[instance] = [other for pin, nets in pins.items() if directions[pin] != "output"
                               for net in nets for other in ([drivers[net]] if net in drivers else port_of(net))]

    # Gather the units that a cone reaches through anonymous cells, depth first without recursion
    names = sorted({unit for _, _, unit in UNITS} | {TOP_LEVEL})
    bit = {unit: 1 << k for k, unit in enumerate(names)}

    def cone(neighbours):
        reached = {}
        for root in anonymous:
            stack = [(root, False)]
            while stack:
                node, ready = stack.pop()
                if node in reached:
                    continue
                if ready:
                    mask = 0
                    for other in neighbours[node]:
                        mask |= reached[other] if other in anonymous else bit[label[other]]
                    reached[node] = mask
                    continue
                stack.append((node, True))
                stack.extend((other, False) for other in neighbours[node]
                             if other in anonymous and other not in reached)
        return reached

    def single(mask):
        return names[mask.bit_length() - 1] if mask and mask & (mask - 1) == 0 else None

    # Give an anonymous cell to the one unit that its fan-out reaches. Where it reaches several, take the one
    # of them that its fan-in also comes from, then the one beside the port merge, which only joins the
    # engines' requests, and else count the cell as shared.
    fanout_units = cone(fanout)
    fanin_units = cone(fanin)
    shared = {}
    for instance, master in anonymous.items():
        reached = fanout_units[instance]
        unit = single(reached) or single(reached & fanin_units[instance]) or single(reached & ~bit[PORT_MERGE])
        if unit is None and not reached:
            unit = single(fanin_units[instance])
        if unit is None:
            unit = SHARED
            key = ", ".join(name for name in names if reached & bit[name])
            shared[key] = shared.get(key, 0) + 1
        add(unit, [1, 0, library[master]["area"]])

    # Print the table
    rows = []
    for row, units in ROWS:
        for unit in units:
            counts = totals.get(unit, [0, 0, 0.0])
            name = unit if len(units) == 1 else f"{row}: {unit}"
            rows.append((name, counts[0], counts[1], counts[2], len(srams.get(unit, []))))
    total = ["Total"] + [sum(row[k] for row in rows) for k in range(1, 5)]
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  " + "  ".join("=" * 9 for _ in range(4))
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>9}  {'Flops':>9}  {'Area um2':>9}  {'SRAMs':>9}")
    print(rule)
    for index, (name, cells, flops, area, sram) in enumerate(rows + [total]):
        if index == len(rows):
            print(rule)
        print(f"{name:<{width}}  {cells:>9,}  {flops:>9,}  {area:>9,.1f}  {sram:>9}")
    print(rule)

    # Check the sums against the whole netlist
    netlist_counts = flat_counts(top)
    sram_area = sum(sum(areas) for areas in srams.values())
    print(f"unit cells: netlist {netlist_counts[0]:,} standard cells, {netlist_counts[1]:,} flops, "
          f"{netlist_counts[2]:,.1f} um2, and {total[4]} SRAMs of {sram_area:,.1f} um2, "
          f"{netlist_counts[0] + total[4]:,} cells of {netlist_counts[2] + sram_area:,.1f} um2 in all")
    print(f"unit cells: {len(anonymous):,} unnamed logic cells, {totals.get(SHARED, [0])[0]:,} of them shared")
    ranked = sorted(shared.items(), key=lambda item: -item[1])
    for key, count in ranked[:6]:
        print(f"unit cells: shared {count:>6,}: {key}")
    if len(ranked) > 6:
        print(f"unit cells: shared {sum(count for _, count in ranked[6:]):>6,}: {len(ranked) - 6} other groups of units")
    if total[1:3] != netlist_counts[:2] or abs(total[3] - netlist_counts[2]) > 0.01:
        print("unit cells: error, the rows do not add up to the netlist")
        sys.exit(1)
    print("unit cells: the rows add up to the netlist")


main()
