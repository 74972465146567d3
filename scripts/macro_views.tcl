# =============================================================================
# macro_views.tcl  Macro Liberty copies without their own power tables
# =============================================================================

# The specification sets each macro's power (1.5 mW a key bank, 0.9 mW a
# counter bank), which the sign-off configuration adds to every instance. The
# kit's abstract views carry power tables of their own, so the copies that
# sign-off reads keep every timing group and drop the internal and leakage
# power, which would otherwise count a second time.

lassign $argv source target

set file [open $source]
set lines [split [read $file] \n]
close $file

set kept    {}
set depth   0
set skip    0
set dropped 0
foreach line $lines {
  if {!$skip && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set skip 1
    set depth 0
    incr dropped
  }
  if {$skip} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth <= 0} {
      set skip 0
    }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}

if {$skip || !$dropped} {
  puts stderr "macro_views: $source has no power groups that close, or none at all"
  exit 1
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "macro_views: $target without $dropped power groups"
