# =============================================================================
# bad_scan_chain.tcl  Placed database with a chain crossing clocks
# =============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Returns the flop that lies a given number of flops back from a scan output
proc flop_before_output {port count} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      incr count -1
      if {$count == 0} {
        return $driver
      }
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Chain 3 on clk picks up its scan data from the middle of chain 15 on axi_clk
set victim [flop_before_output "scan_out\[3\]" 400]
set source [flop_before_output "scan_out\[15\]" 10]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "case: SI of [$victim getName] now driven by QN of [$source getName]"

write_db $::env(CASE_DB)
