# Round 2: hold margin by delay buffers

# Sort the thin endpoints by class
eco_classes "before" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# Free the rows for the new buffers
# Fill is placed again after routing. It is left out of the instance share.
remove_fillers

# Load the global routing of the start database
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Pad the hold paths under the margin at the fast corner
# Only the endpoints that miss the margin get buffers. BUFx2 adds about 10 ps at FF, and each
# of these paths has over 100 ps of setup slack at SS.
set before [eco_masters]
eco_pad_hold $::env(ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R 3

# Legalize only the new buffers
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net that a new buffer joined
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires taken off $rerouted nets"

# Route the changed nets
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Sort what is left
eco_classes "after" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
