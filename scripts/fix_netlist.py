#!/usr/bin/env python3
# =============================================================================
# fix_netlist.py  Base synthesis with the patched clock-gate enables
# =============================================================================
"""Writes the equivalence reference of the functional ECO.

Usage: fix_netlist.py BASE_NETLIST > REFERENCE_NETLIST

The base's synthesized netlist gets the change of eco/sooke_ft.sv.patch:
each patched enable net is driven by an OR of its old cone and the asserted
core reset. A full synthesis of the patched RTL maps the flat design anew,
so its hash logic differs in structure from the routed base's and the
equivalence proof left registers undecided (run r23). The script stops
when a net is missing or driven more than once.
"""
import re
import sys

ENABLES = ("pipeline_enable", "learn_enable")

if len(sys.argv) != 2:
    sys.exit("usage: fix_netlist.py BASE_NETLIST")
with open(sys.argv[1]) as file:
    text = file.read()

# Cone outputs renamed, one driver each
for net in ENABLES:
    pattern = re.compile(r"\.Y\(" + net + r"\)")
    drivers = pattern.findall(text)
    if len(drivers) != 1:
        sys.exit(f"fix_netlist.py: {net} has {len(drivers)} drivers")
    if f"  wire {net};\n" not in text:
        sys.exit(f"fix_netlist.py: no wire {net}")
    text = pattern.sub(f".Y({net}_cone)", text)
    text = text.replace(f"  wire {net};\n", f"  wire {net};\n  wire {net}_cone;\n", 1)

# New cells before the end of the module
cells = ["  wire first_edge_reset;",
         "  INVx1_ASAP7_75t_R first_edge_reset_inverter (",
         "    .A(rst_n),",
         "    .Y(first_edge_reset)",
         "  );"]
for net in ENABLES:
    cells += [f"  OR2x2_ASAP7_75t_R first_edge_{net}_or (",
              f"    .A({net}_cone),",
              "    .B(first_edge_reset),",
              f"    .Y({net})",
              "  );"]
if text.count("endmodule") != 1:
    sys.exit("fix_netlist.py: expected one module")
text = text.replace("endmodule", "\n".join(cells) + "\nendmodule", 1)
sys.stdout.write(text)
