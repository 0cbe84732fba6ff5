# Tie cells of the macro write masks, merged

set block [ord::get_db_block]
set max_fanout [expr {[info exists ::env(TIE_MAX_FANOUT)] ? $::env(TIE_MAX_FANOUT) : 32}]

# Return the tie cell that drives a pin alone or with other mask pins, or an empty string
proc mask_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set tie ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set master [[$other getInst] getMaster]
      if {![string match TIEHI* [$master getName]] || $tie ne ""} {
        return ""
      }
      set tie [$other getInst]
    } elseif {![string match wmask_in* [[$other getMTerm] getName]]} {
      return ""
    }
  }
  return $tie
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the macros first, since tie cells go while they are worked on
# Buffer removal at the start of placement gives each of a macro's 64 write-mask pins a tie
# cell of its own. The pins of one macro are taken in order along its edge, in groups of at
# most TIE_MAX_FANOUT, and each group keeps the tie cell nearest the middle of its pins.
# Detailed placement legalizes what is left.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

set kept 0
set removed 0
set macros 0
foreach inst $macro_insts {
  # The mask pins of this macro that a tie cell holds, in order along the edge
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set tie [mask_tie $iterm]
    if {$tie eq ""} {
      error "tie merge: [$inst getName]/[[$iterm getMTerm] getName] is not held by a tie cell alone"
    }
    lassign [pin_centre $iterm] x y
    lappend pins [list $iterm $tie $x $y]
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr macros
  set pins [lsort -integer -index 3 [lsort -integer -index 2 $pins]]

  # Split them into groups of equal size under the fanout limit
  set groups [expr {([llength $pins] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set group [lrange $pins $first [expr {$first + $size - 1}]]

    # Keep the tie cell nearest the middle of the group's pins
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      incr sum_x [lindex $pin 2]
      incr sum_y [lindex $pin 3]
    }
    set mid_x [expr {$sum_x / [llength $group]}]
    set mid_y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance 0
    foreach pin $group {
      set box [[lindex $pin 1] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mid_x) + abs(([$box yMin] + [$box yMax]) / 2 - $mid_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $pin 1]
        set best_distance $distance
      }
    }
    set net [[$best findITerm H] getNet]

    # Move the group's other pins onto it, and remove the tie cells left without load
    foreach pin $group {
      lassign $pin iterm tie
      if {[$iterm getNet] eq $net} {
        continue
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr removed
      }
    }

    # dont_touch keeps the merged net whole: without it, later repair gives each pin a tie
    # cell of its own again
    $net setDoNotTouch 1
    incr kept
  }
}
puts "tie merge: $macros macros, $kept tie cells hold their write masks, $removed tie cells removed"
if {$macros != 24} {
  error "tie merge: found $macros macros with write-mask ties, expected 24"
}
