# Scan order by clock-tree leaf, within each clock-gate group

set block [ord::get_db_block]
set pass_pattern {^(BUF|INV|HB)}

# Convert the penalty between leaves of different parents from um to database units
set parent_penalty_um 0
if {[info exists ::env(SCAN_PARENT_PENALTY)]} {
  set parent_penalty_um $::env(SCAN_PARENT_PENALTY)
}
set parent_penalty [expr {round($parent_penalty_um * [$block getDbUnitsPerMicron])}]

# The flop whose QN reaches a net through buffers and inverters, or the port, or ""
proc scan_source {net pattern} {
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp $pattern $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The cell that drives a flop's clock pin, and the clock gate or root behind it
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return root
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan reorder: no clock source for [$inst getName]"
}

# A flop's place: the middle of its outline, in database units
proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The index in a list of flops of the one nearest to a given flop
proc nearest_flop {from flops} {
  lassign [flop_place $from] x0 y0
  set best 0
  set best_distance -1
  set index 0
  foreach inst $flops {
    lassign [flop_place $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# The cell that drives a leaf's clock input, or root
proc leaf_parent {leaf} {
  if {$leaf eq "root"} {
    return root
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
          }
        }
      }
    }
  }
  return root
}

# The leaves of a run in the order of a short path between them
# A step between two leaves costs the distance between their middles, and a further
# SCAN_PARENT_PENALTY (um) where the leaves hang from different cells of the tree, since
# their clock paths then part earlier and differ more at the fast corner. The path starts at
# the leaf of the run's first flop and ends at the leaf of its last, so that the links into
# and out of the run stay as the stitch made them. Each next leaf is the cheapest one left,
# and the path is then shortened by reversing stretches of it (2-opt). Leaves ordered by the
# mean position of their flops in the stitch would send links across the group wherever the
# stitch passed a leaf twice, out and back.
proc leaf_path {leaves members_name first_leaf last_leaf penalty} {
  upvar $members_name members
  if {[llength $leaves] < 3} {
    if {[lindex $leaves 0] eq $first_leaf} {
      return $leaves
    }
    return [lreverse $leaves]
  }
  foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members($leaf) {
      lassign [flop_place $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle_x($leaf) [expr {$sum_x / [llength $members($leaf)]}]
    set middle_y($leaf) [expr {$sum_y / [llength $members($leaf)]}]
    set parent($leaf) [leaf_parent $leaf]
  }
  foreach a $leaves {
    foreach b $leaves {
      set cost($a,$b) [expr {abs($middle_x($a) - $middle_x($b)) + abs($middle_y($a) - $middle_y($b))
                             + ($parent($a) eq $parent($b) ? 0 : $penalty)}]
    }
  }
  set path [list $first_leaf]
  set left [lsearch -all -inline -not -exact $leaves $first_leaf]
  set tail {}
  if {$last_leaf ne $first_leaf} {
    set left [lsearch -all -inline -not -exact $left $last_leaf]
    set tail [list $last_leaf]
  }
  while {[llength $left] > 0} {
    set here [lindex $path end]
    set best [lindex $left 0]
    foreach leaf $left {
      if {$cost($here,$leaf) < $cost($here,$best)} {
        set best $leaf
      }
    }
    lappend path $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  lappend path {*}$tail
  set last [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        if {$j == $last && $tail ne ""} {
          break
        }
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set c [lindex $path $j]
        set before $cost($a,$b)
        set after $cost($a,$c)
        if {$j < $last} {
          set d [lindex $path [expr {$j + 1}]]
          set before [expr {$before + $cost($c,$d)}]
          set after [expr {$after + $cost($b,$d)}]
        }
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Find each flop's predecessor in its chain
set flops {}
array set next {}
set firsts {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set source [scan_source [[$inst findITerm SI] getNet] $pass_pattern]
  if {$source eq ""} {
    error "scan reorder: [$inst getName]/SI comes from neither a flop nor a port"
  } elseif {$source eq "port"} {
    lappend firsts $inst
  } else {
    if {[info exists next($source)]} {
      error "scan reorder: [$source getName] feeds two scan inputs"
    }
    set next($source) $inst
  }
}
if {[llength $firsts] != 16} {
  error "scan reorder: [llength $firsts] chains start at a port, expected 16"
}

# Walk each chain and cut it into runs of one clock group
# The stitch ordered each group's flops by place before the tree existed. Two neighbours on
# different leaves differ in clock arrival by the uncommon part of their clock paths, and at
# the fast corner such a link needs a hold buffer. The first and last flop of every chain
# stay where they are, so that the chain ends keep their rule, and no flop changes chain.
set old_nets {}
set crossings_before 0
set crossings_after 0
set parents_after 0
set moved 0
set chained 0
foreach first $firsts {
  set chain [list $first]
  set inst $first
  while {[info exists next($inst)]} {
    set inst $next($inst)
    lappend chain $inst
  }
  incr chained [llength $chain]
  set inner [lrange $chain 1 end-1]
  set runs {}
  set run {}
  set run_group ""
  foreach inst $inner {
    set group [clock_group $inst]
    if {$run ne "" && $group ne $run_group} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set run_group $group
  }
  if {$run ne ""} {
    lappend runs $run
  }

  # Put the flops of each leaf together, each next flop the nearest one left in its leaf
  set order [list $first]
  foreach run $runs {
    array unset members
    set leaves {}
    foreach inst $run {
      set leaf [clock_leaf $inst]
      if {![info exists members($leaf)]} {
        lappend leaves $leaf
        set members($leaf) {}
      }
      lappend members($leaf) $inst
    }
    set previous [lindex $order end]
    foreach leaf [leaf_path $leaves members [clock_leaf [lindex $run 0]] [clock_leaf [lindex $run end]] $parent_penalty] {
      set flops_left $members($leaf)
      while {[llength $flops_left] > 0} {
        set nearest [nearest_flop $previous $flops_left]
        set previous [lindex $flops_left $nearest]
        lappend order $previous
        set flops_left [lreplace $flops_left $nearest $nearest]
      }
    }
  }
  lappend order [lindex $chain end]

  # Count the links between leaves before and after
  for {set k 1} {$k < [llength $chain]} {incr k} {
    if {[clock_leaf [lindex $chain $k]] ne [clock_leaf [lindex $chain [expr {$k - 1}]]]} {
      incr crossings_before
    }
    set leaf [clock_leaf [lindex $order $k]]
    set previous_leaf [clock_leaf [lindex $order [expr {$k - 1}]]]
    if {$leaf ne $previous_leaf} {
      incr crossings_after
      if {[leaf_parent $leaf] ne [leaf_parent $previous_leaf]} {
        incr parents_after
      }
    }
  }

  # Connect each flop's SI to its new predecessor's QN where the order changed
  for {set k 1} {$k < [llength $order]} {incr k} {
    set inst [lindex $order $k]
    set previous [lindex $order [expr {$k - 1}]]
    set si [$inst findITerm SI]
    if {[scan_source [$si getNet] $pass_pattern] eq $previous} {
      continue
    }
    set qn_net [[$previous findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      error "scan reorder: [$previous getName]/QN has no net"
    }
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $qn_net
    incr moved
  }
}
if {$chained != [llength $flops]} {
  error "scan reorder: the chains hold $chained of [llength $flops] scan flops"
}

# Remove the buffers and inverters that the old links leave without a load
set removed 0
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp $pass_pattern [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  if {$input ne "NULL"} {
    set input_name [$input getName]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input_name
  }
}
puts "scan reorder: $chained flops in 16 chains, links between clock-tree leaves $crossings_before before and $crossings_after after ($parents_after between leaves of different parents), $moved scan inputs moved, $removed buffers left without load removed"
