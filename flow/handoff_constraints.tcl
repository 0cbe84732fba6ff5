# Hand-off constraints of one corner, in a session of their own
# The budgets count from a clock pin whose arrival includes the neighbour's driver on clk, so
# this session reads the project's own constraints with their drivers, as sign-off does, where
# the session that writes the timing model reads them without. It loads one corner and the
# parasitics that the views session handed off.

source [file join [file dirname [info script]] handoff_load.tcl]
set spef $views/${design}_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "constraints: $design at corner $corner with $::env(HANDOFF_FUNC_SDC) and $spef"

source [file join [file dirname [info script]] handoff_sdc.tcl]
