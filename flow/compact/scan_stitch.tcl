# Scan chains by clock-gate group

# The flow sources its hooks from within a procedure, and the stitch keeps its state in global
# variables, so it runs itself again at the global level.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set leaf_size 40
set pass_cells {^(BUF|INV|HB|CKINV)}

# Follow a net back through buffers and inverters to the port or cell that drives it
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![regexp $::pass_cells [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none ""]
}

# Give the centre of a port's first pin in microns
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "scan stitch: no placed port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Find the scan pins and the point between them
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_at($chain) [pin_centre "scan_in\[$chain\]"]
  set scan_out_at($chain) [pin_centre "scan_out\[$chain\]"]
  lappend pins $scan_in_at($chain) $scan_out_at($chain)
}
lappend pins [pin_centre scan_en]
set pivot_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
set pivot_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
puts [format "scan stitch: scan pins centred at (%.2f, %.2f) um" $pivot_x $pivot_y]

# Collect the scan flops with their clock group and the port that they sample
# A flop's angle and radius are taken around the scan pins, so that a range of angles is
# a wedge that starts at the pins.
set flops {}
set groups [dict create]
set port_registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [llength $flops]
  lappend flops $inst
  set box [$inst getBBox]
  set x($flop) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y($flop) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set angle($flop) [expr {atan2($pivot_y - $y($flop), $pivot_x - $x($flop))}]
  set radius($flop) [expr {hypot($pivot_y - $y($flop), $pivot_x - $x($flop))}]

  lassign [net_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind eq "port" && [$source getName] eq "clk"} {
    set group($flop) ungated
  } elseif {$kind eq "cell" && [string match ICG* [[$source getMaster] getName]]} {
    set group($flop) [$source getName]
  } else {
    error "scan stitch: no clock gate or clk port found behind the clock pin of [$inst getName]"
  }
  dict lappend groups $group($flop) $flop

  set port($flop) ""
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    lassign [net_source $data_net] kind source
    if {$kind eq "port"} {
      set port($flop) [$source getName]
      incr port_registers
    }
  }
}
set count [llength $flops]
if {$count < $chain_count} {
  error "scan stitch: only $count scan flops"
}

# Report the groups
puts "scan stitch: $count flops in [dict size $groups] clock groups, $port_registers of them sample an input port"
foreach entry [lsort -integer -decreasing -index 1 [lmap {name members} $groups {list $name [llength $members]}]] {
  puts "scan stitch:   [lindex $entry 1] flops on [lindex $entry 0]"
}

# Set the chain lengths, within one flop of each other
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$count / $chain_count + ($chain < $count % $chain_count ? 1 : 0)}]
}

# Sort the groups by angle around the scan pins
# A gated group moves as one unit at its median angle. The ungated flops are spread over the
# whole block, so each of them is a unit of its own and fills the chains around the gated groups.
set units {}
dict for {name members} $groups {
  set by_angle [lmap entry [lsort -real -index 0 [lmap flop $members {list $angle($flop) $flop}]] {lindex $entry 1}]
  if {$name eq "ungated"} {
    foreach flop $by_angle {
      lappend units [list $angle($flop) $name [list $flop]]
    }
  } else {
    lappend units [list $angle([lindex $by_angle [expr {[llength $by_angle] / 2}]]) $name $by_angle]
  }
}
set units [lsort -real -index 0 $units]

# Put flops into the chain being filled, going on into the next chain when it is full
proc fill {name members} {
  global chain room lengths pieces chain_count
  while {[llength $members] > 0} {
    if {$room == 0} {
      error "scan stitch: no room left for $name"
    }
    set taken [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    dict lappend pieces($chain) $name {*}$taken
    incr room -[llength $taken]
    if {$room == 0 && $chain < $chain_count - 1} {
      incr chain
      set room [lindex $lengths $chain]
    }
  }
}

# Cut the sweep into chains
# A gated group that does not fit the rest of a chain waits for the next chain while ungated
# flops fill this one. Groups that still do not fit continue into the next chain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pieces($chain) [dict create]
}
set chain 0
set room [lindex $lengths 0]
set waiting {}
foreach unit $units {
  lassign $unit unit_angle name members
  if {$name ne "ungated" && [llength $members] > $room} {
    lappend waiting $name $members
    continue
  }
  fill $name $members
  if {[llength $waiting] > 0 && $room == [lindex $lengths $chain]} {
    foreach {name members} $waiting {
      fill $name $members
    }
    set waiting {}
  }
}
foreach {name members} $waiting {
  fill $name $members
}

# Give the Manhattan distance between two points in microns
proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Choose the shortest serpentine through the flops of one group
# The flops are cut into bands in x, in y, in angle or in radius around the scan pins, and each
# band is walked along the other coordinate, turning at its end. The bands have equal widths,
# equal counts, or equal counts within each stretch of the walk, which lets two bands run out
# and back through a wedge whose flops lean to one side. Every band count, band order and first
# direction is tried, and the cost counts the link from the previous flop and, for the chain's
# last group, the link to the scan output.
set band_counts {1 2 3 4 5 6 7 8 10 12 14 16 20 24 28 32 40 48 56 64}
proc serpentine {members from_x from_y from_weight to_x to_y to_weight} {
  global x y angle radius band_counts
  set size [llength $members]
  set best_cost Inf
  set best_path $members
  foreach {across along} {y x x y angle radius radius angle} {
    upvar #0 $across key $along walk
    set ranked [lmap entry [lsort -real -index 0 [lmap flop $members {list $key($flop) $flop}]] {lindex $entry 1}]
    set walked [lmap entry [lsort -real -index 0 [lmap flop $members {list $walk($flop) $flop}]] {lindex $entry 1}]
    set low $key([lindex $ranked 0])
    set span [expr {$key([lindex $ranked end]) - $low}]
    foreach bands $band_counts {
      if {$bands > 1 && $bands > $size / 3} {
        break
      }
      foreach style {width count stretch} {
        array unset band
        if {$style eq "width"} {
          set width [expr {$span / $bands + 1e-9}]
          foreach flop $ranked {
            lappend band([expr {min($bands - 1, int(($key($flop) - $low) / $width))}]) $flop
          }
        } elseif {$style eq "count"} {
          set rank 0
          foreach flop $ranked {
            lappend band([expr {$rank * $bands / $size}]) $flop
            incr rank
          }
        } else {
          set stretch [expr {max(16, 8 * $bands)}]
          for {set start 0} {$start < $size} {incr start $stretch} {
            set part [lrange $walked $start [expr {$start + $stretch - 1}]]
            set rank 0
            foreach entry [lsort -real -index 0 [lmap flop $part {list $key($flop) $flop}]] {
              lappend band([expr {$rank * $bands / [llength $part]}]) [lindex $entry 1]
              incr rank
            }
          }
        }

        # Sort each band along the walk and sum its inner links
        set runs {}
        set inner 0.0
        for {set index 0} {$index < $bands} {incr index} {
          if {![info exists band($index)]} {
            continue
          }
          set run [lmap entry [lsort -real -index 0 [lmap flop $band($index) {list $walk($flop) $flop}]] {lindex $entry 1}]
          set previous [lindex $run 0]
          foreach flop [lrange $run 1 end] {
            set inner [expr {$inner + abs($x($flop) - $x($previous)) + abs($y($flop) - $y($previous))}]
            set previous $flop
          }
          lappend runs $run
        }

        # Try both band orders and both first directions
        foreach order [list $runs [lreverse $runs]] {
          foreach rising {1 0} {
            set cost $inner
            set direction $rising
            set last ""
            foreach run $order {
              set first [expr {$direction ? [lindex $run 0] : [lindex $run end]}]
              if {$last eq ""} {
                set cost [expr {$cost + $from_weight * [distance $from_x $from_y $x($first) $y($first)]}]
              } else {
                set cost [expr {$cost + [distance $x($last) $y($last) $x($first) $y($first)]}]
              }
              set last [expr {$direction ? [lindex $run end] : [lindex $run 0]}]
              set direction [expr {!$direction}]
            }
            set cost [expr {$cost + $to_weight * [distance $x($last) $y($last) $to_x $to_y]}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best_path {}
              set direction $rising
              foreach run $order {
                lappend best_path {*}[expr {$direction ? $run : [lreverse $run]}]
                set direction [expr {!$direction}]
              }
            }
          }
        }
      }
    }
  }
  return $best_path
}

# Order each chain from scan_in out into the block and back to scan_out
# The chain ends in the group with the flop nearest the pins that samples no port, and starts
# in the group nearest the pins of the others. The groups between go out by rising distance and
# come back by falling distance, alternately. The links to the pins weigh four times as much as
# the others, so that both ends of a chain stay by the pins.
set pin_weight 4.0
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # Measure each group's reach to the pins and its mean radius
  set ranked {}
  dict for {name members} $pieces($chain) {
    set nearest_any Inf
    set nearest_end Inf
    set radius_sum 0.0
    foreach flop $members {
      set reach [distance $x($flop) $y($flop) $pivot_x $pivot_y]
      set nearest_any [expr {min($nearest_any, $reach)}]
      if {$port($flop) eq ""} {
        set nearest_end [expr {min($nearest_end, $reach)}]
      }
      set radius_sum [expr {$radius_sum + $radius($flop)}]
    }
    lappend ranked [list $name $nearest_end $nearest_any [expr {$radius_sum / [llength $members]}]]
  }

  # Put the groups in sequence
  set ranked [lsort -real -index 1 $ranked]
  set sequence {}
  set last_group [lindex $ranked 0 0]
  set others [lsort -real -index 2 [lrange $ranked 1 end]]
  if {[llength $others] > 0} {
    lappend sequence [lindex $others 0 0]
    set middle [lsort -real -index 3 [lrange $others 1 end]]
    set outward {}
    set inward {}
    foreach {out in} $middle {
      lappend outward [lindex $out 0]
      if {$in ne ""} {
        set inward [linsert $inward 0 [lindex $in 0]]
      }
    }
    lappend sequence {*}$outward {*}$inward
  }
  lappend sequence $last_group

  # Walk each group by its shortest serpentine from where the last one ended
  lassign $scan_in_at($chain) from_x from_y
  lassign $scan_out_at($chain) to_x to_y
  set weight $pin_weight
  set order {}
  foreach name $sequence {
    set members [dict get $pieces($chain) $name]
    if {$name eq $last_group} {
      set path [serpentine $members $from_x $from_y $weight $to_x $to_y $pin_weight]
    } else {
      set path [serpentine $members $from_x $from_y $weight 0 0 0.0]
    }
    lappend order {*}$path
    set from_x $x([lindex $path end])
    set from_y $y([lindex $path end])
    set weight 1.0
  }

  # End on the last flop of the last group that samples no port
  # The port registers behind it move ahead of it, so the group stays in one piece.
  set tail [dict get $pieces($chain) $last_group]
  set tail_start [expr {[llength $order] - [llength $tail]}]
  set tail [lrange $order $tail_start end]
  set end_index [llength $tail]
  while {$end_index > 0 && $port([lindex $tail [expr {$end_index - 1}]]) ne ""} {
    incr end_index -1
  }
  if {$end_index == 0} {
    error "scan stitch: chain $chain ends in $last_group, whose flops all sample ports"
  }
  set moved [expr {[llength $tail] - $end_index}]
  if {$moved > 0} {
    set tail [concat [lrange $tail 0 end-[expr {$moved + 1}]] [lrange $tail $end_index end] [lindex $tail [expr {$end_index - 1}]]]
    set order [concat [lrange $order 0 [expr {$tail_start - 1}]] $tail]
    puts "scan stitch: chain $chain ends on [[lindex $flops [lindex $order end]] getName], after $moved port [expr {$moved == 1 ? "register" : "registers"}] moved ahead of it"
  }
  set orders($chain) $order
}

# Check the chain ends and report each chain
set total_changes 0
set total_links 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $orders($chain)
  set last [lindex $order end]
  if {$port($last) ne ""} {
    error "scan stitch: chain $chain ends on [[lindex $flops $last] getName], which samples port $port($last)"
  }
  set changes 0
  set links 0.0
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    if {$group($flop) ne $group($previous)} {
      incr changes
    }
    set links [expr {$links + [distance $x($flop) $y($flop) $x($previous) $y($previous)]}]
    set previous $flop
  }
  set first [lindex $order 0]
  set first_reach [distance $x($first) $y($first) {*}$scan_in_at($chain)]
  set last_reach [distance $x($last) $y($last) {*}$scan_out_at($chain)]
  puts [format "scan stitch: chain %2d holds %d flops, %d group changes, first flop %.1f um from scan_in, last %.1f um from scan_out, links %.0f um" \
    $chain [llength $order] $changes $first_reach $last_reach $links]
  incr total_changes $changes
  set total_links [expr {$total_links + $links}]
}
puts [format "scan stitch: %d group changes and %.0f um of links in %d chains" $total_changes $total_links $chain_count]

# Place a buffer from one net to another at a point given in database units
proc place_buffer {master name location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[lmap value $location {expr {round($value)}}]
  $inst setPlacementStatus PLACED
  foreach {pin net} [list A $input Y $output] {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Give the mean of some points
proc mean_point {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# Give the net on a port or pin, and connect a new one where there is none
proc term_net {term name} {
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$term getNet]
}

# Remove the cells that drive nothing once a port has left their net
proc remove_unloaded {net_name} {
  set block [ord::get_db_block]
  set pending [list $net_name]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
      set inputs {}
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set used 1
        } elseif {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      if {!$used} {
        puts "scan stitch: removing [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
      }
    }
  }
}

# Put the root of the scan enable tree by the scan_en pin
# Each chain gets a branch buffer, and each run of 40 flops along a chain a leaf buffer.
set core [$block getCoreArea]
set top_row_y [expr {[$core yMax] - 2 * $dbu}]
set scan_en_net [term_net [$block findBTerm scan_en] scan_en]
set root_net [odb::dbNet_create $block scan_en_root]
place_buffer BUFx16f_ASAP7_75t_R scan_en_root_buffer [list [expr {[lindex [pin_centre scan_en] 0] * $dbu}] $top_row_y] $scan_en_net $root_net
set leaf_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $orders($chain)

  # Connect scan_in to the first flop and each QN to the next SI
  set link [term_net [$block findBTerm "scan_in\[$chain\]"] "scan_in_$chain"]
  foreach inst [lmap flop $order {lindex $flops $flop}] {
    [$inst findITerm SI] connect $link
    set link [term_net [$inst findITerm QN] "scan_${chain}_after_[$inst getId]"]
  }

  # Drive scan_out from the last flop through a kept buffer, and drop the tie that held it
  # The last flop's QN can also feed logic, and a port must not share a net with logic.
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  set out_point [list [expr {[lindex $scan_out_at($chain) 0] * $dbu}] $top_row_y]
  [place_buffer BUFx4_ASAP7_75t_R "scan_out_buffer_$chain" $out_point $link $out_net] setDoNotTouch 1
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out_port getNet]
  $scan_out_port disconnect
  $scan_out_port connect $out_net
  if {$tied ne "NULL"} {
    remove_unloaded [$tied getName]
  }

  # Add the scan enable leaves along the chain and its branch buffer
  set branch_net [odb::dbNet_create $block "scan_en_branch_$chain"]
  set leaf_points {}
  for {set leaf 0} {$leaf * $leaf_size < [llength $order]} {incr leaf} {
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_$leaf"]
    set points {}
    foreach flop [lrange $order [expr {$leaf * $leaf_size}] [expr {($leaf + 1) * $leaf_size - 1}]] {
      [[lindex $flops $flop] findITerm SE] connect $leaf_net
      lappend points [list [expr {$x($flop) * $dbu}] [expr {$y($flop) * $dbu}]]
    }
    lappend leaf_points [mean_point $points]
    place_buffer BUFx4_ASAP7_75t_R "scan_en_leaf_buffer_${chain}_$leaf" [lindex $leaf_points end] $branch_net $leaf_net
  }
  incr leaf_count [llength $leaf_points]
  place_buffer BUFx12f_ASAP7_75t_R "scan_en_branch_buffer_$chain" [mean_point $leaf_points] $root_net $branch_net
}
puts "scan stitch: $count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], scan_en through one root, $chain_count branch and $leaf_count leaf buffers"
