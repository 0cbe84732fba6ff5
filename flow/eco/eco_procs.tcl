# ECO procedures

# Report slack and the threshold shares of the counted cells
# Fill, decap and taps are left out, as in the layout figures.
proc eco_report {label} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    puts [format "eco: %s %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
      $label $corner $setup $setup_tns $hold $hold_tns]
  }
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set flavour [eco_flavour $master]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "eco: %s flavours RVT %d, LVT %d, SLVT %d (%.2f%% SLVT of %d)" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}] $total]
}

# Threshold flavour of a master name, or empty for a macro
proc eco_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Master and place of every instance but fill
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    dict set masters [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $masters
}

# Write the instances that were added, removed, re-mastered or moved, and count them
# Fill is left out, because each round that adds cells places it again.
proc eco_count_changes {path} {
  set file [open $path w]
  set counts [dict create added 0 removed 0 remastered 0 moved 0]
  set now [eco_masters]
  dict for {name state} $now {
    if {![dict exists $::eco_start_masters $name]} {
      puts $file "added $name [lindex $state 0]"
      dict incr counts added
      continue
    }
    set start [dict get $::eco_start_masters $name]
    if {[lindex $start 0] ne [lindex $state 0]} {
      puts $file "remastered $name [lindex $start 0] [lindex $state 0]"
      dict incr counts remastered
    }
    if {[lrange $start 1 end] ne [lrange $state 1 end]} {
      puts $file "moved $name [lrange $start 1 end] [lrange $state 1 end]"
      dict incr counts moved
    }
  }
  dict for {name state} $::eco_start_masters {
    if {![dict exists $now $name]} {
      puts $file "removed $name [lindex $state 0]"
      dict incr counts removed
    }
  }
  close $file
  puts [format "eco: %d added, %d removed, %d re-mastered, %d moved, listed in %s" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts remastered] \
    [dict get $counts moved] $path]
}

# Decide whether an instance may change flavour
# Clock tree cells, clock gates, registers and macros keep their masters, so the tree and
# its sinks stay as the base built them.
proc eco_swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[eco_flavour [$master getName]] in {"" SL}} {
    return 0
  }
  if {[$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Next faster flavour of the same cell
proc eco_faster {master} {
  set flavour [eco_flavour $master]
  set next [dict get {R L L SL} $flavour]
  set stem [string range $master 0 end-[string length $flavour]]
  return $stem$next
}

# Worst hold slack at the pins of an instance
proc eco_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the slowest stages of every setup path under the target to a faster flavour
# Each pass takes the endpoints under the target slack at the slow corner, ranks the stages of each path by
# delay, and moves up to stages_per_path of them one flavour faster (RVT to LVT, LVT to SLVT),
# skipping any cell whose pins have less than hold_floor of hold slack. Passes repeat until
# setup is met or nothing is left to swap.
proc eco_swap_setup {target max_passes stages_per_path hold_floor} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target]
    if {[llength $paths] == 0} {
      puts "eco: pass $pass finds no setup endpoint under $target ps"
      return
    }
    set chosen [dict create]
    foreach path $paths {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst NULL
        if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""} {
          set inst [$block findInst [get_full_name $cell]]
        }
        if {$previous ne "" && $inst ne "NULL" && [lindex $previous 0] eq $inst} {
          lappend stages [list $inst [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list $inst $arrival]
      }
      set taken 0
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$taken >= $stages_per_path} {
          break
        }
        set inst [lindex $stage 0]
        if {[dict exists $chosen [$inst getName]]} {
          incr taken
          continue
        }
        if {![eco_swappable $inst] || [eco_hold_slack $inst] < $hold_floor} {
          continue
        }
        dict set chosen [$inst getName] $inst
        incr taken
      }
    }
    if {[dict size $chosen] == 0} {
      puts "eco: pass $pass has [llength $paths] endpoints under $target ps and no cell left to swap"
      return
    }
    dict for {name inst} $chosen {
      replace_cell $name [eco_faster [[$inst getMaster] getName]]
    }
    puts [format "eco: pass %d swapped %d cells on %d endpoints under the target, worst setup now %.1f ps" \
      $pass [dict size $chosen] [llength $paths] [worst_slack -max -corner slow]]
  }
}

# Kind of a timing point: port, macro, scan input or register
proc eco_point_kind {pin} {
  set name [get_full_name $pin]
  if {[string first "/" $name] < 0} {
    return port
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {[string match "fakeregfile*" [get_property $cell ref_name]]} {
    return macro
  }
  if {[string match "*/SI" $name]} {
    return scan
  }
  return register
}

# Class of a path from its two ends
proc eco_path_class {path} {
  set from [eco_point_kind [get_property $path startpoint]]
  set to [eco_point_kind [get_property $path endpoint]]
  if {$from eq "port" || $to eq "port"} {
    return port
  }
  if {$from eq "macro" || $to eq "macro"} {
    return macro
  }
  if {$to eq "scan"} {
    return scan
  }
  return register
}

# Sort the endpoints by class
# Each class reports its worst endpoint and the count under the margin. Endpoints with more
# than the survey bound of slack are not read, so a class that has none is reported as above it.
proc eco_classes {label setup_margin hold_margin} {
  foreach {check corner margin bound} [list max slow $setup_margin 150 min fast $hold_margin 50] {
    set kind [dict get {max setup min hold} $check]
    set counts [dict create port 0 macro 0 scan 0 register 0]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max $bound] {
      set class [eco_path_class $path]
      set slack [get_property $path slack]
      if {$slack < $margin} {
        dict incr counts $class
      }
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    dict for {class count} $counts {
      if {[dict exists $worst $class]} {
        set figure [format "worst %.1f ps" [dict get $worst $class]]
      } else {
        set figure "none under $bound ps"
      }
      puts [format "eco: %s %s at %s, %s paths: %s, %d endpoints under %s ps" \
        $label $kind $corner $class $figure $count $margin]
    }
  }
}

# Pad every hold path under the margin at the fast corner with delay buffers
# Each endpoint under the margin gets a buffer in front of its pin, placed at the pin, and
# another while it stays under the margin, up to most_buffers. The new net has no extracted
# wire until the round is routed and extracted again, so the figures here are estimates.
proc eco_pad_hold {margin buffer_cell most_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set step 1} {$step <= $most_buffers} {incr step} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [[$inst findITerm [lindex [split $name /] end]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold -net_name eco_hold]
      incr added
      puts [format "eco: hold buffer %s before %s, slack was %.1f ps" [get_full_name $buffer] $name \
        [get_property $path slack]]
    }
  }
  puts "eco: $added hold buffers added"
}
