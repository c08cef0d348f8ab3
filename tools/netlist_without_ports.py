#!/usr/bin/env python3
# Netlist copy without some output ports
import re
import sys

netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()

# Find the top module's header
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"netlist_without_ports: no module {top} in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"netlist_without_ports: {top} has no port {' '.join(missing)}")

# Drop the ports from the header and keep their nets as wires
kept = [name for name in names if name not in ports]
start, end = header.span()
body_end = text.index("endmodule", end)
body = text[end:body_end]
for port in ports:
    body, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)%s\s*;" % re.escape(port), r"wire\g<1>%s;" % port, body)
    if count != 1:
        sys.exit(f"netlist_without_ports: no output declaration of {port}")
sys.stdout.write(text[:start] + "module %s (%s);" % (top, ",\n    ".join(kept)) + body + text[body_end:])
print(f"netlist_without_ports: removed {' '.join(ports)} from {top}", file=sys.stderr)
