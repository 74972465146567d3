# =============================================================================
# synth.tcl  Yosys synthesis to ASAP7 standard cells
# =============================================================================

yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
load_settings kit synth
set out $::env(STAGE_DIR)

# -----------------------------------------------------------------------------
# Libraries and RTL
# -----------------------------------------------------------------------------

set cell_libs [liberty_files SS]
set flop_lib  [lindex [lsearch -all -inline $cell_libs *SEQ*] 0]
foreach lib [concat $cell_libs [macro_files lib]] {
  read_liberty -lib $lib
}

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

set liberty_args  [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
set macro_args    [concat {*}[lmap lib [macro_files lib] { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# Flops are named after their registers before mapping, so that equivalence
# and scan reports can follow them. ABC maps the generic gates for delay over
# all three threshold voltages, with no adder map: the kit's full adders and
# an RVT-first mapping leave a design of this size short of its clock.
proc map_cells {} {
  global flop_lib abc_script clock_period liberty_args dont_use_args
  splitnets
  yosys rename -wire -suffix _reg {t:$_*DFF*}
  dfflibmap -liberty $flop_lib {*}$dont_use_args
  opt
  abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $clock_period
  opt_clean -purge
}

# -----------------------------------------------------------------------------
# Count by module
# -----------------------------------------------------------------------------

# The scoreboard's register arrays become one register a word before the
# generic passes. Left to them, its 16 keys were widened into two 960-bit
# words, which renamed the flops so that none matched the RTL's registers.
yosys proc
memory -nowiden scoreboard*

# Generic logic with the hierarchy kept, then a mapped copy for the count
synth -top $design -run :fine
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr} {t:$_DLATCH*} {t:$_DLATCHSR*}
design -save coarse

synth -top $design -run fine:check -noabc
map_cells
tee -q -o $out/module_stat.txt stat {*}$liberty_args {*}$macro_args

# read_slang makes every instance a module of its own, so they are summed by name
proc tally {module field value} {
  global counts
  if {![dict exists $counts $module]} {
    dict set counts $module {instances 0 cells 0 area 0.0}
  }
  dict set counts $module $field [expr {[dict get $counts $module $field] + $value}]
}

set counts {}
set module ""
set file [open $out/module_stat.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^=== (.+) ===} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : [lindex [split $name $] 0]}]
    if {$module ne ""} {
      tally $module instances 1
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> number]} {
    tally $module cells $number
  } elseif {$module ne "" && [regexp {^\s+Chip area for module .*: ([0-9.]+)} $line -> number]} {
    tally $module area $number
  }
}
close $file

set rows {}
dict for {module entry} $counts {
  lappend rows [list $module {*}[dict values $entry]]
}
set report [open $out/module_cells.txt w]
puts $report [format "%-24s %9s %9s %11s" module instances cells area_um2]
set total 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $report [format "%-24s %9d %9d %11.1f" {*}$row]
  incr total [lindex $row 2]
}
puts $report [format "%-24s %9s %9d" total "" $total]
close $report

# -----------------------------------------------------------------------------
# Flat mapping
# -----------------------------------------------------------------------------

design -load coarse
flatten
synth -top $design -run coarse:check -noabc
map_cells

# Modules kept apart for mapping join the flat netlist
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
select -assert-none t:DHL* t:DLL*
check -assert -mapped

# -----------------------------------------------------------------------------
# Netlist and reports
# -----------------------------------------------------------------------------

tee -q -o $out/synth_stat.txt stat {*}$liberty_args {*}$macro_args
tee -q -o $out/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
