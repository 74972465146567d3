# =============================================================================
# sooke_ft_fix.toml  Sign-off of the base with valids cleared at reset
# =============================================================================

include = "signoff/sooke_ft.limits.toml"
design  = "build/fix/design.json"

# The base's synthesis with the patched enables is the equivalence
# reference (scripts/fix_netlist.py)
[files]
synth = "build/fix/reference/sooke_ft.v"
odb   = "build/fix/sooke_ft.odb"
gds   = "build/fix/sooke_ft.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

# The change adds an inverter and one OR gate in front of each clk gate's
# enable, with any buffers that their nets need. It removes no cell, adds no
# flop and moves no clock sink, so nothing is excepted. The logic changes by
# design, so it is left to equivalence with the patched RTL.
[frozen]
start = "build/finish/sooke_ft.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Size and power of the change
# -----------------------------------------------------------------------------

# The plan adds four gates and up to four buffers on the reset's new net,
# which crosses the die to three gates. The bound on added cells keeps half
# that again as margin.
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Release 1.1's base drew 38.97 mW in the workload (run r21)
[[goal]]
figure = "power_mw"
max    = 39.07
