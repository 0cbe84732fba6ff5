# Macro clock gates in the channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(MACRO_GATE_LEAF)]
if {$leaf_master eq "NULL"} {
  error "macro gates: no cell $::env(MACRO_GATE_LEAF)"
}

# Group the macro clock pins by the gate that drives them
set groups {}
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "macro gates: [$inst getName]/$name is not driven by a clock gate"
    }
    dict lappend groups [$gate getName] $iterm
    incr pins
  }
}
puts "macro gates: [dict size $groups] gates drive $pins macro clock pins"
if {[dict size $groups] != 32 || $pins != 48} {
  error "macro gates: expected 32 gates on 48 pins"
}

# Collect the boxes that a new cell must not overlap
set ::macro_gate_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_gate_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::macro_gate_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Find the free sites for a width nearest a point, searching into the channel from the pin edge
# Returns the row and the site's x, or an empty list.
proc free_spot {x y direction width} {
  set best {}
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set row_right [expr {$row_x + [$row getSiteCount] * $step}]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 20 * $height} {
      continue
    }
    if {$direction > 0 && ($row_right <= $x || $row_x > $x + 60 * $step)} {
      continue
    }
    if {$direction < 0 && ($row_x >= $x || $row_right < $x - 60 * $step)} {
      continue
    }
    if {$direction > 0} {
      set start [expr {$row_x + max(0, ($x - $row_x + $step - 1) / $step) * $step}]
    } else {
      set start [expr {$row_x + (min($row_right, $x) - $row_x) / $step * $step - $width}]
    }
    for {set site_x $start} {$site_x >= $row_x && $site_x + $width <= $row_right} {incr site_x [expr {$direction * $step}]} {
      set dx [expr {abs($site_x + $width / 2 - $x)}]
      if {$dx > 40 * $step} {
        break
      }
      if {![overlaps $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]} {
        set distance [expr {$dx + 2 * $dy}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row $site_x]
          set best_distance $distance
        }
        break
      }
    }
  }
  return $best
}

proc place_fixed {inst row x} {
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::macro_gate_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place each gate with its leaf buffer beside its pins
# The leaf buffer stands at the pin edge and the gate beside it, further into the channel, at
# the mean height of the pins. The gate alone cannot drive a macro clock pin within the slew limit.
dict for {gate_name iterms} $groups {
  set gate [$block findInst $gate_name]
  set sum_y 0
  set edge_x 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
  }
  set y [expr {$sum_y / [llength $iterms]}]
  set direction [expr {$edge_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set leaf_width [$leaf_master getWidth]
  set gate_width [[$gate getMaster] getWidth]
  set spot [free_spot $edge_x $y $direction [expr {$leaf_width + $gate_width}]]
  if {$spot eq ""} {
    error "macro gates: no free sites for $gate_name"
  }
  lassign $spot row x

  # Insert the leaf buffer between the gate and its pins
  set gate_net [[$gate findITerm GCLK] getNet]
  set prefix [string range $gate_name 0 [string last . $gate_name]]
  set leaf [odb::dbInst_create $block $leaf_master ${prefix}leaf_buffer]
  set leaf_net [odb::dbNet_create $block ${prefix}leaf_clock]
  $leaf_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach iterm [$leaf getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "A"} {
      $iterm connect $gate_net
    } elseif {$mterm eq "Y"} {
      $iterm connect $leaf_net
    }
  }

  # Fix both, the buffer nearer the pins
  if {$direction > 0} {
    place_fixed $leaf $row $x
    place_fixed $gate $row [expr {$x + $leaf_width}]
  } else {
    place_fixed $gate $row $x
    place_fixed $leaf $row [expr {$x + $gate_width}]
  }
  $gate setDoNotTouch 1
  $leaf setDoNotTouch 1
  set box [$gate getBBox]
  puts [format "macro gates: %s at (%.3f, %.3f) drives %d pins" $gate_name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [llength $iterms]]
}

# Leave the gates' rows out of the channel blockages
# Detailed placement fails on fixed cells under a partial blockage, so each blockage that holds
# a gate or leaf buffer is cut into pieces between those rows, with the same density.
set cut 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set rows {}
  foreach taken $::macro_gate_boxes {
    lassign $taken bx0 by0 bx1 by1
    if {[$blockage isSoft] || $bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    dict set rows $by0 $by1
  }
  if {[dict size $rows] == 0} {
    continue
  }
  set density [$blockage getMaxDensity]
  odb::dbBlockage_destroy $blockage
  set bottom $y0
  foreach row_bottom [lsort -integer [dict keys $rows]] {
    if {$row_bottom > $bottom} {
      [odb::dbBlockage_create $block $x0 $bottom $x1 $row_bottom] setMaxDensity $density
    }
    set bottom [expr {max($bottom, [dict get $rows $row_bottom])}]
  }
  if {$bottom < $y1} {
    [odb::dbBlockage_create $block $x0 $bottom $x1 $y1] setMaxDensity $density
  }
  incr cut
}
puts "macro gates: $cut channel blockages cut at the gates' rows"
