# Input port buffers

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Skip the clock ports, whose tree comes later
# The scan inputs are skipped too: hold repair after the tree puts a buffer on each.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Number new buffers after the port buffers that placement inserted
set next 0
foreach inst [$block getInsts] {
  if {[regexp {^input(\d+)$} [$inst getName] -> number] && $number >= $next} {
    set next [expr {$number + 1}]
  }
}

# Buffer each input port that meets logic directly
# Timing-driven placement can remove the buffer that port buffering put on a port, and a port
# that switches must meet a buffer first.
set added {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports || [string match scan_* $name]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }

  set buffer [odb::dbInst_create $block $master input$next]
  incr next
  set loads_net [odb::dbNet_create $block [$buffer getName]_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads_net

  # Place it under the pin, for detailed placement to legalize
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - $row_height}]
  $buffer setPlacementStatus PLACED
  lappend added "$name ([$buffer getName])"
}
puts "port buffers: [llength $added] input ports buffered again: $added"
