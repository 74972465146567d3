# =============================================================================
# settings.tcl  Reading a stage's settings
# =============================================================================

# Each group is read from flow/settings, then from the variant's folder
# VARIANT_SETTINGS where that holds a file of the same name, so that a
# variant states only what it changes. Settings are read at the top level,
# where the stage scripts use them.
proc load_settings {args} {
  foreach group $args {
    uplevel #0 [list source [file join $::flow_dir settings $group.tcl]]
    if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
      set file [file join $::env(VARIANT_SETTINGS) $group.tcl]
      if {[file exists $file]} {
        uplevel #0 [list source $file]
      }
    }
  }
}
