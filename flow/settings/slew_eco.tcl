# =============================================================================
# slew_eco.tcl  Transition ECO settings
# =============================================================================

# Every net with a pin over this transition on the extracted wires, at any
# corner, is mended: 84 ps is the repair's target, 7% under the 90 ps limit,
# which leaves room for the wires that the mended nets get once routed again
set eco_slew_target   84.0

# A data net whose driver has no stronger size of its own flavour that
# brings the net under the target gets this buffer, in the driver's
# flavour, beside the driver. The new net to the old loads is timed on an
# estimate that does not see how far the router takes it round, so the
# buffer is sized for the routed wire rather than chosen by that estimate.
set eco_buffer        BUFx12f

# A clock net's driver moves this part of the way to its loads' centroid,
# and legalization then puts it on the nearest free site, which may lie
# close to where it stood. The global router takes up again only the nets
# whose pins moved, so the clock net and the driver's input net get new
# global routes on the kit's clock layers, and only those two are routed
# again. Wider or wider-spaced wires would make the net faster, and a
# faster clock net brings its loads' edges earlier, which moves setup and
# hold on every path into and out of them.
set eco_clock_move    0.25
