# =============================================================================
# design.py  design.json of the 1,000 MHz speed grade
# =============================================================================
# Usage: python3 grade/design.py design.json RTL_FILES... -- TB_FILES...
# Writes the grade's design description to standard output: the base's, with
# each RTL and bench file replaced by the grade's copy of the same name, the
# grade's own RTL files added and the grade's clock periods, so that the
# bench runs the workload at 1,000 MHz.

import json
import os
import sys

PERIODS_NS = {"clk": 1.000, "axi_clk": 2.000}

source, *rest = sys.argv[1:]
if "--" not in rest:
    sys.exit("design.py: no '--' between the RTL and bench files")
split = rest.index("--")
rtl_files, tb_files = rest[:split], rest[split + 1:]

with open(source) as file:
    design = json.load(file)

# Each original is replaced by the file of the same name in the lists, and
# an RTL file without an original goes ahead of them
renamed = {}
for path in rtl_files:
    renamed["rtl/" + os.path.basename(path)] = path
for path in tb_files:
    renamed["tb/" + os.path.basename(path)] = path
for name, path in renamed.items():
    if not os.path.exists(path):
        sys.exit(f"design.py: {path} not found")

added = [path for path in rtl_files if "rtl/" + os.path.basename(path) not in design["files"]]
design["files"] = added + [renamed.get(name, name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [renamed.get(name, name) for name in bench["files"]]
tb_folders = sorted({os.path.dirname(path) for path in tb_files})
bench["inc"] = tb_folders + bench["inc"]

for clock in design["clocks"]:
    if clock["port"] not in PERIODS_NS:
        sys.exit(f"design.py: no grade period for clock {clock['port']}")
    clock["period_ns"] = PERIODS_NS[clock["port"]]
    clock["target_ns"] = PERIODS_NS[clock["port"]]

json.dump(design, sys.stdout, indent=2)
print()
