# North edge pins

# Read the neighbour's order
set order_file $::env(WORK_HOME)/pin_order.txt
set order {}
set stream [open $order_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 2} {
    lappend order $line
  }
}
close $stream

# Count group boundaries
set gaps 0
set previous ""
foreach entry $order {
  set group [lindex $entry 0]
  if {$previous ne "" && $group ne $previous} {
    incr gaps
  }
  set previous $group
}

# Spread the pins over the edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Groups are set apart by four pitches, so that the clock stands alone
set margin 4.0
set span [expr {$die_right - $die_left - 2 * $margin}]
set pitch [expr {$span / ([llength $order] - 1 + 3 * $gaps)}]
puts "pins: [llength $order] pins, [expr {$gaps + 1}] groups, pitch [format %.4f $pitch] um"

# Place them on M5 and M7 in turn
set x [expr {$die_left + $margin}]
set previous ""
set index 0
foreach entry $order {
  lassign $entry group pin
  if {$previous ne "" && $group ne $previous} {
    set x [expr {$x + 3 * $pitch}]
  }
  set layer [expr {$index % 2 == 0 ? "M5" : "M7"}]
  place_pin -pin_name $pin -layer $layer -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pitch}]
  set previous $group
  incr index
}
