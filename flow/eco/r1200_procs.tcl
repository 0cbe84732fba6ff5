# ECO procedures of the 1.20 ns revision
# They add to flow/eco/eco_procs.tcl, which the 1.25 ns revision's rounds use unchanged.

# Delay of each cell of a path and of the wire into it
# Returns a list of {instance cell_ps wire_ps} from the start to the end. The first point's
# arrival (the clock latency or the port's delay) is the origin, so the launch register's
# clock-to-output counts as its cell delay and the endpoint's own wire as the last wire.
proc r1200_stages {path} {
  set block [ord::get_db_block]
  set stages {}
  set previous ""
  set wire 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst NULL
    if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""} {
      set inst [$block findInst [get_full_name $cell]]
    }
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {$inst ne "NULL" && [lindex $previous 0] eq $inst} {
        lappend stages [list $inst $step $wire]
        set wire 0.0
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $inst $arrival]
  }
  if {$wire != 0.0} {
    lappend stages [list NULL 0.0 $wire]
  }
  return $stages
}

# Share of delay that a one-step threshold swap takes off a cell at the slow corner
# From the kit's slow Liberty tables at mid slew and load: LVT is 19 to 24% faster than RVT,
# SLVT 15 to 19% faster than LVT. The lower figure of each is taken.
proc r1200_swap_gain {flavour} {
  return [dict get {R 0.19 L 0.15 SL 0.0} $flavour]
}

# Survey every endpoint under the margins, by class
# Writes one line per endpoint to $file (check, class, slack, cell and wire delay, stage count,
# threshold mix, endpoint) and prints each class's count, worst slack, mean split and mix.
# For setup it also estimates the threshold swaps that would bring each path to the margin:
# worst endpoint first, its slowest swappable stages one step faster until the gain covers the
# shortfall, a stage already chosen for an earlier path counting as taken. Paths that swaps
# cannot cover are counted apart, as work for sizing or buffering.
proc r1200_survey {label setup_margin hold_margin file} {
  set out [open $file w]
  puts $out "check\tclass\tslack_ps\tcell_ps\twire_ps\tstages\trvt\tlvt\tslvt\tendpoint"
  foreach {check corner margin} [list max slow $setup_margin min fast $hold_margin] {
    set kind [dict get {max setup min hold} $check]
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max $margin]
    set summary [dict create]
    set chosen [dict create]
    set uncovered 0
    foreach path [lsort -real -command r1200_by_slack $paths] {
      set class [eco_path_class $path]
      set slack [get_property $path slack]
      set cells 0.0
      set wires 0.0
      set mix [dict create R 0 L 0 SL 0]
      set stages [r1200_stages $path]
      foreach stage $stages {
        lassign $stage inst cell wire
        set cells [expr {$cells + $cell}]
        set wires [expr {$wires + $wire}]
        if {$inst ne "NULL"} {
          set flavour [eco_flavour [[$inst getMaster] getName]]
          if {$flavour ne ""} {
            dict incr mix $flavour
          }
        }
      }
      puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%s" $kind $class $slack $cells $wires \
        [llength $stages] [dict get $mix R] [dict get $mix L] [dict get $mix SL] \
        [get_full_name [get_property $path endpoint]]]
      if {![dict exists $summary $class]} {
        dict set summary $class [dict create count 0 worst $slack sum_cells 0.0 sum_wires 0.0 R 0 L 0 SL 0]
      }
      dict set summary $class count [expr {[dict get $summary $class count] + 1}]
      dict set summary $class worst [expr {min([dict get $summary $class worst], $slack)}]
      dict set summary $class sum_cells [expr {[dict get $summary $class sum_cells] + $cells}]
      dict set summary $class sum_wires [expr {[dict get $summary $class sum_wires] + $wires}]
      foreach flavour {R L SL} {
        dict set summary $class $flavour [expr {[dict get $summary $class $flavour] + [dict get $mix $flavour]}]
      }
      if {$kind eq "setup"} {
        set need [expr {$margin - $slack}]
        foreach stage [lsort -real -decreasing -index 1 $stages] {
          if {$need <= 0} {
            break
          }
          lassign $stage inst cell wire
          if {$inst eq "NULL" || ![eco_swappable $inst]} {
            continue
          }
          set flavour [eco_flavour [[$inst getMaster] getName]]
          set need [expr {$need - $cell * [r1200_swap_gain $flavour]}]
          dict set chosen [$inst getName] 1
        }
        if {$need > 0} {
          incr uncovered
        }
      }
    }
    dict for {class figures} $summary {
      set count [dict get $figures count]
      set stage_total [expr {max(1, [dict get $figures R] + [dict get $figures L] + [dict get $figures SL])}]
      puts [format "eco: %s %s at %s, %s: %d endpoints under %s ps, worst %.1f ps, mean cell %.0f ps and wire %.0f ps, RVT/LVT/SLVT %.0f/%.0f/%.0f%%" \
        $label $kind $corner $class $count $margin [dict get $figures worst] \
        [expr {[dict get $figures sum_cells] / $count}] [expr {[dict get $figures sum_wires] / $count}] \
        [expr {100.0 * [dict get $figures R] / $stage_total}] [expr {100.0 * [dict get $figures L] / $stage_total}] \
        [expr {100.0 * [dict get $figures SL] / $stage_total}]]
    }
    if {![dict size $summary]} {
      puts "eco: $label $kind at $corner, no endpoint under $margin ps"
    }
    if {$kind eq "setup"} {
      puts [format "eco: %s setup estimate, %d threshold swaps bring %d of %d endpoints to %s ps, %d need sizing or buffering" \
        $label [dict size $chosen] [expr {[llength $paths] - $uncovered}] [llength $paths] $margin $uncovered]
    }
  }
  close $out
  puts "eco: $label survey written to $file"
}

proc r1200_by_slack {a b} {
  set x [get_property $a slack]
  set y [get_property $b slack]
  if {$x < $y} { return -1 }
  if {$x > $y} { return 1 }
  return 0
}

# Hold at the input ports
# Prints the worst hold at the fast corner of each input port under the margin. Where the
# constraints leave out the neighbour's buffer (the SDC that the sessions writing the timing
# views read), an input's edge arrives with no slew and no delay, as the hand-off timing sees it.
proc r1200_port_hold {label way margin} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set port [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $port] || $slack < [dict get $found $port]} {
      dict set found $port $slack
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $found]
  set worst ""
  if {[llength $ranked]} {
    set worst [format ", worst %s %.1f ps" {*}[lrange $ranked 0 1]]
  }
  puts [format "eco: %s hold at fast into input ports %s: %d ports under %s ps%s" $label $way \
    [dict size $found] $margin $worst]
  foreach {port slack} $ranked {
    puts [format "eco: %s   %s %.1f ps" $label $port $slack]
  }
}

# Worst setup path at the slow corner into one endpoint pin, from the points that $from names
proc r1200_endpoint_path {pin from} {
  return [find_timing_paths -path_delay max -corner slow {*}$from -to $pin -group_path_count 1 -endpoint_path_count 1]
}

# Setup paths at the slow corner under the target, one an endpoint, each with the start filter
# that times it again: every path, or only the paths that start at an input or end at an output.
proc r1200_setup_endpoints {target scope} {
  set found {}
  if {$scope eq "all"} {
    set searches [list {}]
  } else {
    set searches [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
  }
  foreach search $searches {
    set from [expr {[lindex $search 0] eq "-from" ? $search : {}}]
    foreach path [find_timing_paths -path_delay max -corner slow {*}$search -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $target] {
      lappend found [list [get_property $path endpoint] [get_property $path slack] $from]
    }
  }
  return $found
}

# Repair setup in criticality order
# Each pass takes the endpoints under the target at the slow corner, worst first, and times each
# again before it is repaired, so that what an earlier path's edits gave is counted. A path's
# stages are taken from the slowest, and each gets the edit that its own split asks for: a cell
# delay above its wire delay gets a threshold swap one step faster, where the cell may change
# (eco_swappable) and its pins keep hold_floor of hold at the fast corner; a wire delay above
# the cell's, or a cell already in SLVT, is written to $wishes for a round that sizes, buffers or
# moves cells, since a swap does not shorten it. Edits stop once the estimated gain covers the
# path's shortfall. Each edit goes to the round's log with its path, stage and split.
proc r1200_repair_setup {target max_passes hold_floor wishes {scope all}} {
  set block [ord::get_db_block]
  set wanted [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set endpoints [r1200_setup_endpoints $target $scope]
    if {![llength $endpoints]} {
      puts "eco: pass $pass finds no setup endpoint of scope $scope under $target ps"
      break
    }
    set swapped 0
    foreach endpoint [lsort -real -index 1 $endpoints] {
      lassign $endpoint pin - from
      set path [r1200_endpoint_path $pin $from]
      set slack [get_property $path slack]
      set need [expr {$target - $slack}]
      if {$need <= 0} {
        continue
      }
      set name [get_full_name $pin]
      foreach stage [lsort -real -decreasing -index 1 [r1200_stages $path]] {
        if {$need <= 0} {
          break
        }
        lassign $stage inst cell wire
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        set flavour [eco_flavour $master]
        if {$wire > $cell || $flavour eq "SL"} {
          if {![dict exists $wanted [$inst getName]]} {
            dict set wanted [$inst getName] [format "%s cell %.1f ps wire %.1f ps %s, path to %s at %.1f ps" \
              $master $cell $wire [expr {$wire > $cell ? "wire" : "slvt"}] $name $slack]
          }
          continue
        }
        if {![eco_swappable $inst] || [eco_hold_slack $inst] < $hold_floor} {
          continue
        }
        set faster [eco_faster $master]
        replace_cell [$inst getName] $faster
        incr swapped
        set need [expr {$need - $cell * [r1200_swap_gain $flavour]}]
        puts [format "eco: pass %d swap %s %s to %s (cell %.1f ps, wire %.1f ps) on the path to %s at %.1f ps" \
          $pass [$inst getName] $master $faster $cell $wire $name $slack]
      }
    }
    puts [format "eco: pass %d swapped %d cells on %d endpoints of scope %s under %s ps, worst setup now %.1f ps" \
      $pass $swapped [llength $endpoints] $scope $target [worst_slack -max -corner slow]]
    if {!$swapped} {
      break
    }
  }
  set file [open $wishes a]
  dict for {name why} $wanted {
    puts $file "$name $why"
  }
  close $file
  puts "eco: [dict size $wanted] stages wait for sizing, buffering or a move, listed in $wishes"
}
