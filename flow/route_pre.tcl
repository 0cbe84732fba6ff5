# Detailed route gate

# Stop before the detailed route if setup is far from met
# Routing gains a few tens of ps at most, so such a design goes back to placement.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  set slack [worst_slack -max -corner $corner]
  puts "route gate: worst setup slack at the $corner corner [format %.1f $slack] ps"
  if {$slack < $::env(ROUTE_SETUP_FLOOR)} {
    error "route gate: setup misses by [format %.1f [expr {-$slack}]] ps at the $corner corner, beyond the floor of $::env(ROUTE_SETUP_FLOOR) ps"
  }
}
