# =============================================================================
# sooke_ft_eco.toml  Sign-off configuration of the next stepping's ECO
# =============================================================================

include = "signoff/sooke_ft_eco.limits.toml"
design  = "build/fix/design.json"

# The revision is made from the changed base, whose patched RTL and
# equivalence reference stand for it too
[files]
synth = "build/fix/reference/sooke_ft.v"
odb   = "build/eco/sooke_ft.odb"
gds   = "build/eco/sooke_ft.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

[frozen]
start = "build/fix/sooke_ft.odb"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's single view of each macro, without its own power tables, which
# would count on top of the specification's macro power in [power]
# (scripts/macro_views.tcl, make macro-views)
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
lib   = { typical = "build/macro_views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { typical = "build/macro_views/fakeregfile_128x64.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "writes are answered OKAY or SLVERR and reads always OKAY (Sooke-FT Interface Specification, sections 2.5 and 7.1)"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# -----------------------------------------------------------------------------
# ECO size
# -----------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_resized"
max    = 1500

# Release 1.1's next-stepping revision drew 39.06 mW in the workload (run r21)
[[goal]]
figure = "power_mw"
max    = 39.16
