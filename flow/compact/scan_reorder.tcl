# Scan order by clock-tree leaf, within each clock-gate group
#
# The stitch orders each group's flops by location before the clock tree exists. Two
# neighbours on different leaves of the tree then differ in clock arrival by the uncommon
# part of their paths, and at the fast corner such a link needs a hold buffer. Once the tree
# is built, this hook takes each run of consecutive flops of one group in a chain and puts
# the flops of one leaf together, the leaves in the order of their mean place in the run and
# the flops of a leaf in their order from the stitch. The first and last flop of every chain
# stay where they are, so the chain ends and their rule hold, and no flop changes chain.

set block [ord::get_db_block]
set pass_pattern {^(BUF|INV|HB)}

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
set old_nets {}
set crossings_before 0
set crossings_after 0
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

  # Order each run by leaf, and count the links between leaves before and after
  set order [list $first]
  foreach run $runs {
    set index 0
    array unset position
    array unset members
    set leaves {}
    foreach inst $run {
      set leaf [clock_leaf $inst]
      if {![info exists members($leaf)]} {
        lappend leaves $leaf
        set members($leaf) {}
        set position($leaf) 0.0
      }
      lappend members($leaf) $inst
      set position($leaf) [expr {$position($leaf) + $index}]
      incr index
    }
    set keyed {}
    foreach leaf $leaves {
      lappend keyed [list [expr {$position($leaf) / [llength $members($leaf)]}] $leaf]
    }
    foreach entry [lsort -real -index 0 $keyed] {
      lappend order {*}$members([lindex $entry 1])
    }
  }
  lappend order [lindex $chain end]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    if {[clock_leaf [lindex $chain $k]] ne [clock_leaf [lindex $chain [expr {$k - 1}]]]} {
      incr crossings_before
    }
    if {[clock_leaf [lindex $order $k]] ne [clock_leaf [lindex $order [expr {$k - 1}]]]} {
      incr crossings_after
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
puts "scan reorder: $chained flops in 16 chains, links between clock-tree leaves $crossings_before before and $crossings_after after, $moved scan inputs moved, $removed buffers left without load removed"
