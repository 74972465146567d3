# =============================================================================
# extract.tcl  Parasitics of a routed database
# =============================================================================

source [file join [file dirname [info script]] open.tcl]

# The extractor leaves the database without the router's patches, so it
# runs in a session of its own and the database is not written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
