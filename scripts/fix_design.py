# =============================================================================
# fix_design.py  design.json of the functional ECO's patched sources
# =============================================================================

import json
import os
import sys

source, fix_dir, *patched = sys.argv[1:]
with open(source) as file:
    design = json.load(file)

# Patched copies replace their originals, and the patched bench folder is
# searched first for included files
renamed = {"rtl/sooke_ft.sv": os.path.join(fix_dir, "rtl/sooke_ft.sv")}
for path in patched:
    renamed["tb/" + os.path.basename(path)] = path

design["files"] = [renamed.get(name, name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [renamed.get(name, name) for name in bench["files"]]
bench["inc"] = [os.path.join(fix_dir, "tb")] + bench["inc"]

for name in renamed:
    if not os.path.exists(name):
        sys.exit(f"fix_design.py: {name} not found")
json.dump(design, sys.stdout, indent=2)
print()
