# Macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros and their column and row
# Columns 0 to 3 hold the queue ways, columns 4 to 11 the capture banks. Row 0 holds the
# low half or copy 0, row 1 the high half or copy 1.
set places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_queue\.u_way([0-3])_(low|high)\.} $name -> way half]} {
    dict set places $name [list $way [expr {$half eq "high"}]]
  } elseif {[regexp {u_capture\.u_copy([01])_bank([0-7])\.} $name -> copy bank]} {
    dict set places $name [list [expr {4 + $bank}] $copy]
  } else {
    error "macro columns: no place for $name"
  }
}
if {[dict size $places] != 24} {
  error "macro columns: found [dict size $places] macros, expected 24"
}

# Size the pairs
# Each pair is a mirrored column with its pins to the east, a channel, and a column with
# its pins to the west. The six pairs span the core, with equal gaps between them.
set master [[$block findInst [lindex [dict keys $places] 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel 10.0
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_right - $core_left - 6 * $pair_width) / 5}]
puts "macro columns: pair [format %.2f $pair_width] um, channel $channel um, gap [format %.2f $gap] um"

# Place the columns flush with the south core edge
# The upper row starts on the first M4 track that leaves the kit's 72 nm wide-metal spacing
# to the lower row, because both rows block M4 right up to their edges. Both rows keep
# their pins on tracks.
set track 0.048
set row_spacing 0.072
set upper_bottom [expr {ceil(($core_bottom + $macro_height + $row_spacing) / $track - 1e-6) * $track}]
dict for {name place} $places {
  lassign $place column row
  set pair [expr {$column / 2}]
  set pair_left [expr {$core_left + $pair * ($pair_width + $gap)}]
  set pair_left [expr {round($pair_left / 0.054) * 0.054}]
  if {$column % 2 == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $macro_width + $channel}]
    set orientation R0
  }
  set y [expr {$row == 0 ? $core_bottom : $upper_bottom}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep logic out of most of each channel
# The hold buffers of the macro inputs go there after the clock tree, about five for each
# input, so placement may fill at most a third of it. The blockage stops 1.5 um from the
# macros, clear of the end caps that the rows get beside them.
set channel_top [expr {$upper_bottom + $macro_height}]
for {set pair 0} {$pair < 6} {incr pair} {
  set pair_left [expr {round(($core_left + $pair * ($pair_width + $gap)) / 0.054) * 0.054}]
  set left [expr {$pair_left + $macro_width + 1.5}]
  set right [expr {$pair_left + $macro_width + $channel - 1.5}]
  create_blockage -region [list $left $core_bottom $right $channel_top] -max_density 30
}
