# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: only $count scan flops"
}

# Order a leg in bands of eight rows, turning at each band
proc snake {flops descending} {
  set band [expr {8 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$descending ? -$row : $row}]
    set across [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $along $across $flop]
  }
  # Tcl's sort is stable, so the second sort keeps the order across each band
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Cut the flops into sixteen strips of equal count, west to east
# Each chain runs south along the west half of its strip and back north along the east
# half, so that both of its ends lie near the north edge with the scan pins.
set by_x [lsort -integer -index 1 $flops]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  lappend orders [concat [snake $west 1] [snake $east 0]]
}

# Give a pin its net, making one where there is none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a scan output before the stitch
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      puts "scan stitch: removing [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_drivers $input
      }
    }
  }
}

# Add a placed buffer between two nets
proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the centre of a list of instances
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Put the root of the scan enable tree by the scan_en pin
# scan_en reaches about 800 flops a chain, so it gets a tree of its own: a root by the pin,
# one branch buffer for each chain, and one leaf buffer for every 40 flops along the chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_net [odb::dbNet_create $block scan_en_root]
add_buffer BUFx16f_ASAP7_75t_R scan_en_root_buffer [$pin_box xMin] [expr {[$core yMax] - 2 * $dbu}] $scan_enable $root_net

# Stitch each chain from scan_in to scan_out
set leaf_size 40
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Keep the chain from ending on a flop that samples a port
  set last [lindex $order end 0]
  set data_net [[$last findITerm D] getNet]
  if {$data_net ne "NULL" && [llength [$data_net getBTerms]] > 0} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Connect the scan input to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  # Chain each flop's QN to the next flop's SI
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN] "scan_${chain}_[$inst getId]"]
  }

  # Drive the scan output from the last flop through a buffer, in place of its tie
  # The last flop can also feed logic, and a port must not share a net with logic. The
  # buffer is put in by hand after the ports were buffered, so it is kept from removal.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  set out_box [[lindex [$scan_out getBPins] 0] getBBox]
  set out_buffer [add_buffer BUFx4_ASAP7_75t_R "scan_out_buffer_$chain" [$out_box xMin] [expr {[$core yMax] - 2 * $dbu}] $net $port_net]
  $out_buffer setDoNotTouch 1
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }

  # Add the scan enable leaves along the chain
  set insts [lmap flop $order {lindex $flop 0}]
  set branch_net [odb::dbNet_create $block "scan_en_branch_$chain"]
  set leaves {}
  for {set first 0} {$first < [llength $insts]} {incr first $leaf_size} {
    set group [lrange $insts $first [expr {$first + $leaf_size - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_$first"]
    foreach inst $group {
      [$inst findITerm SE] connect $leaf_net
    }
    lassign [centre $group] x y
    lappend leaves [add_buffer BUFx4_ASAP7_75t_R "scan_en_leaf_buffer_${chain}_$first" $x $y $branch_net $leaf_net]
  }

  # Add the chain's branch buffer
  lassign [centre $leaves] x y
  add_buffer BUFx12f_ASAP7_75t_R "scan_en_branch_buffer_$chain" $x $y $root_net $branch_net
  puts "scan stitch: chain $chain holds [llength $order] flops, [llength $leaves] scan enable leaves"
}
puts "scan stitch: $count flops in $chains chains, scan_en reaches every SE through its tree"
