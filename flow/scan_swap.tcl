# Scan flop swap

# SDFH has the pins of DFFHQN and adds SE and SI, so each flop is rebuilt under its own name
# with the same connections; replace_cell refuses masters whose pins differ.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }

  # Keep the drive strength and Vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

  # Note the connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  # Rebuild the flop
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Stop on a flop without a scan twin
if {[llength $kept] > 0} {
  foreach entry [lrange $kept 0 9] {
    puts "scan swap: no scan twin for $entry"
  }
  error "scan swap: [llength $kept] flops have no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
