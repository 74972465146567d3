# =============================================================================
# sooke_ft_1000.toml  Sign-off of the 1,000 MHz speed grade
# =============================================================================

include = "signoff/sooke_ft_1000.limits.toml"
design  = "build/grade/design.json"

# The grade is a new implementation from its own RTL (grade/grade.mk), and
# its own synthesis is the equivalence reference
[files]
synth = "build/grade/synth/sooke_ft.v"
odb   = "build/grade/finish/sooke_ft.odb"
gds   = "build/grade/finish/sooke_ft.gds"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------

# The grade replaces the 940 MHz part: its ports, their pins and order, and
# the outline are those of release 1.2's changed base. Cells, tree and wires
# are its own.
[frozen]
start = "build/fix/sooke_ft.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The base's constraints with the next stepping's patches and the grade's
# periods (grade/grade.mk)
[[mode]]
name = "func"
sdc  = ["build/grade/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/grade/constraints/shift.sdc"]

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

# Standard-cell power in the workload: release 1.2's 25.50 mW (run r26)
# scaled by 1,000/940, plus 7% for SLVT cells and sizing
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 29.0
