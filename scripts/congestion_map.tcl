# =============================================================================
# congestion_map.tcl  Global-route congestion picture of the clock-tree database
# =============================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

# The same global route as the first step of the route stage, repeated here
# because the router keeps its usage grid only in memory
pin_access
tee -file $out/global_route.txt -quiet {
  global_route -allow_congestion -verbose
}
lassign [overflow_counts $out/global_route.txt] total maximum
puts [format "overflow total %d maximum %d" $total $maximum]

save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $out/congestion.png
