# Spare cells

proc manhattan {ax ay bx by} { expr {abs($ax - $bx) + abs($ay - $by)} }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [cell_units]

# standard cell area by unit, and each unit's cells in 2 um bins with their area
set bin [expr {2 * $dbu}]
set unit_area {}
set bins {}
set cell_points {}
set cell_places {}
dict for {name unit} $units {
  set box [[$block findInst $name] getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set unit_area $unit [expr {[value_or $unit_area $unit 0.0] + $area}]
  set key "$unit [expr {$x / $bin}] [expr {$y / $bin}]"
  lassign [value_or $bins $key {0.0 0.0 0.0}] sum sum_x sum_y
  dict set bins $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  lappend cell_points $x $y
  lappend cell_places [list $name $x $y]
}
set unit_points {}
dict for {key value} $bins {
  lassign $value sum sum_x sum_y
  dict lappend unit_points [lindex $key 0] [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
}
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]

# Choose centres that keep every point near one: the farthest point first, then
# move each centre to the middle of its points in the rotated frame, where Manhattan distance
# becomes the larger of two axis distances.
proc spread_centres {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set first [lindex [lsort -real -index 0 [lmap point $points {
    list [manhattan {*}$point $mean_x $mean_y] {*}$point
  }]] 0]
  set centres [list [lrange $first 1 2]]
  while {[llength $centres] < $count} {
    set far {}
    foreach point $points {
      set near [tcl::mathfunc::min {*}[lmap centre $centres { manhattan {*}$point {*}$centre }]]
      if {$far eq "" || $near > [lindex $far 0]} { set far [list $near {*}$point] }
    }
    lappend centres [lrange $far 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
      set distances [lmap centre $centres { manhattan {*}$point {*}$centre }]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set centres [lmap centre $centres group $members {
      if {![llength $group]} { set centre }
      set us [lmap point $group { expr {[lindex $point 0] + [lindex $point 1]} }]
      set vs [lmap point $group { expr {[lindex $point 0] - [lindex $point 1]} }]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
      set middle_x [expr {($u + $v) / 2.0}]
      set middle_y [expr {($u - $v) / 2.0}]
      # Keep the centre on a point of its own cells, since the middle can fall on a macro.
      lindex [lsort -real -index 0 [lmap point $group { list [manhattan {*}$point $middle_x $middle_y] {*}$point }]] 0
    }]
    set centres [lmap centre $centres { lrange $centre end-1 end }]
  }
  return $centres
}

# The worst distance from a cell to its nearest centre, in dbu
proc worst_reach {cell_points centres} {
  set worst 0
  foreach {x y} $cell_points {
    set near [tcl::mathfunc::min {*}[lmap centre $centres { manhattan $x $y {*}$centre }]]
    if {$near > $worst} { set worst $near }
  }
  return $worst
}

# Spread the groups over every cell, adding groups until the centres reach each cell with room for
# a group's own spread. Start from the count that the share of the placed cells asks for.
set all_points [concat {*}[dict values $unit_points]]
set cells_per_group [tcl::mathop::+ {*}[lmap {kind master count} $spare_group { set count }]]
set groups [expr {int(ceil($spare_min_percent * $spare_count_margin / 100.0 * [dict size $units] / $cells_per_group))}]
set reach [expr {($spare_max_distance - $spare_group_spread) * $dbu}]
while 1 {
  set all_centres [spread_centres $all_points $groups]
  set worst [worst_reach $cell_points $all_centres]
  puts [format "spares: %d groups reach every cell within %.1f um" $groups [expr {$worst / double($dbu)}]]
  if {$worst <= $reach} break
  incr groups
  if {$groups > 80} { error "spares: no spread of groups reaches every cell" }
}

# Give each group to the unit that holds the most cell area around it, among the units with a
# cell named for them within the group's reach. Then, while a unit's count lies more than one group
# from its share by area, move the group whose change costs the least local area from a unit above
# its share to one below it that has a named cell within reach of the group. Only named cells
# decide the reach, because the check on the routed layout attributes the unnamed cells again
# through a netlist that the tree and repair have changed, and may give them to another unit.
proc area_around {bins centre radius} {
  set around {}
  dict for {key value} $bins {
    lassign $key unit bin_x bin_y
    lassign $value sum sum_x sum_y
    if {[manhattan [expr {$sum_x / $sum}] [expr {$sum_y / $sum}] {*}$centre] <= $radius} {
      dict set around $unit [expr {[value_or $around $unit 0.0] + $sum}]
    }
  }
  return $around
}
set named_places {}
foreach place $cell_places {
  lassign $place name x y
  set unit [unit_of_name $name]
  if {$unit ne ""} { dict lappend named_places $unit [list $x $y] }
}
# The units with a named cell within a distance of a point, and the unit of the nearest named cell
proc named_units_near {named_places point radius} {
  set near {}
  dict for {unit places} $named_places {
    foreach place $places {
      if {[manhattan {*}$place {*}$point] <= $radius} { lappend near $unit; break }
    }
  }
  return $near
}
proc nearest_named_unit {named_places point} {
  set best {}
  foreach unit [lsort [dict keys $named_places]] {
    foreach place [dict get $named_places $unit] {
      set distance [manhattan {*}$place {*}$point]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $unit] }
    }
  }
  lindex $best 1
}
# A group's centre lies up to its spread from the planned centre, so the named cell must lie within
# the distance limit less that spread.
set named_reach [expr {($spare_max_distance - $spare_group_spread) * $dbu}]
set around {}
set within_reach {}
foreach centre $all_centres index [lsearch -all $all_centres *] {
  dict set around $index [area_around $bins $centre [expr {$spare_label_radius * $dbu}]]
  dict set within_reach $index [named_units_near $named_places $centre $named_reach]
}
set labels {}
set counts {}
foreach index [lsearch -all $all_centres *] {
  set reachable [dict get $within_reach $index]
  set candidates [lmap {unit area} [dict get $around $index] {
    if {$unit ni $reachable} continue
    list $unit $area
  }]
  if {[llength $candidates]} {
    set best [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]] 0 0]
  } else {
    set best [nearest_named_unit $named_places [lindex $all_centres $index]]
    puts "spares: no unit with cell area around group centre $index has a named cell within reach, so it takes $best"
  }
  dict set labels $index $best
  dict incr counts $best
}
proc count_error {unit} {
  upvar counts counts unit_area unit_area total_area total_area groups groups
  expr {[value_or $counts $unit 0] - $groups * [dict get $unit_area $unit] / $total_area}
}
for {set move 0} {$move < 2 * $groups} {incr move} {
  set worst [lindex [lsort -real -decreasing -index 1 [lmap unit [lsort [dict keys $unit_area]] {
    list $unit [expr {abs([count_error $unit])}]
  }]] 0]
  if {[lindex $worst 1] <= 1.0} break
  set unit [lindex $worst 0]
  set under [expr {[count_error $unit] < 0}]
  set best {}
  dict for {index label} $labels {
    set local [dict get $around $index]
    set reachable [dict get $within_reach $index]
    if {$under} {
      if {$label eq $unit || [count_error $label] <= 0 || $unit ni $reachable} continue
      set from $label
      set to $unit
    } else {
      if {$label ne $unit} continue
      set to [lindex [lsort -real -decreasing -index 1 [lmap candidate [lsort [dict keys $unit_area]] {
        if {$candidate eq $unit || [count_error $candidate] >= 0 || $candidate ni $reachable} continue
        list $candidate [value_or $local $candidate 0.0]
      }]] 0 0]
      if {$to eq ""} continue
      set from $unit
    }
    set cost [expr {[value_or $local $from 0.0] - [value_or $local $to 0.0]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $from $to] }
  }
  if {$best eq ""} break
  lassign $best cost index from to
  dict set labels $index $to
  dict incr counts $from -1
  dict incr counts $to
}
set centres [lmap centre $all_centres index [lsearch -all $all_centres *] {
  list [dict get $labels $index] {*}$centre
}]
set centres [lsort -index 0 $centres]

# free site intervals of every row, by the row's bottom edge
set free {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc take_interval {y x0 x1} {
  global free
  set kept {}
  foreach interval [dict get $free $y] {
    lassign $interval start end
    if {$end <= $x0 || $start >= $x1} { lappend kept $interval; continue }
    if {$start < $x0} { lappend kept [list $start $x0] }
    if {$end > $x1} { lappend kept [list $x1 $end] }
  }
  dict set free $y $kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $free $y]} { take_interval $y [$box xMin] [$box xMax] }
  }
}

# Keep the row points beside the SRAM clock pins free for the clock gates that the clock step puts there.
set gate_width [[[ord::get_db] findMaster $sram_clock_gate] getWidth]
set keepout [expr {round($spare_gate_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($pin_x - $gate_width / 2, [$box xMin]), [$box xMax] - $gate_width)}]
    set distance [expr {abs($x + $gate_width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x [$box yMin]] }
  }
  lassign $best distance x y
  foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
    if {[dict exists $free $row_y]} { take_interval $row_y [expr {$x - $keepout}] [expr {$x + $gate_width + $keepout}] }
  }
}

# The free place nearest a point for a cell of a width, on the site grid of its row
proc nearest_place {x y width} {
  global free site_width row_height
  set best {}
  dict for {row_y intervals} $free {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach interval $intervals {
      lassign $interval start end
      # Snap to the site grid that every row shares, since a keep-out edge can start an interval off it.
      set first [expr {(($start + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {(($end - $width) / $site_width) * $site_width}]
      if {$last < $first} continue
      set place [expr {(min(max($x - $width / 2, $first), $last) / $site_width) * $site_width}]
      set cost [expr {abs($place + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $row_y] }
    }
  }
  lrange $best 1 2
}

# Place each group's cells around its centre, flops first, and tie every input to a tie cell of
# the group. Outputs stay unloaded. The flops' clock pins join clk, for the tree builder.
set flavour_suffix _ASAP7_75t_$spare_flavour
set clock_net [[$block findBTerm clk] getNet]
set group_index {}
# The cell farthest from every whole spare group, as {distance name x y} in database units
proc farthest_cell {block cell_places} {
  set group_boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [value_or $group_boxes $group [list $x $y $x $y]] x0 y0 x1 y1
    dict set group_boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set farthest {0 {} 0 0}
  foreach place $cell_places {
    lassign $place name x y
    set near {}
    dict for {group box} $group_boxes {
      lassign $box x0 y0 x1 y1
      set whole [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
      if {$near eq "" || $whole < $near} { set near $whole }
    }
    if {$near > [lindex $farthest 0]} { set farthest [list $near $name $x $y] }
  }
  return $farthest
}

# Once the planned groups stand, add a group beside the cell farthest from every whole group while
# it lies beyond the limit, because in a full region a group spreads far from its centre. The
# group takes the unit of the named cell nearest to it.
set spare_count 0
set queue $centres
set added_groups 0
set added_groups_max 6
while {[llength $queue] > 0} {
  set queue [lassign $queue centre]
  lassign $centre unit x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set group [value_or $group_index $unit 0]
  dict set group_index $unit [expr {$group + 1}]
  set prefix spare_${unit}_${group}
  puts [format "spares: %s centre %.2f %.2f" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set ties {}
  foreach {kind master} {tielo TIELOx1 tiehi TIEHIx1} {
    dict set ties $kind [odb::dbNet_create $block ${prefix}_[string range $kind 3 end]]
  }
  set members {}
  foreach {kind master count} [concat [lrange $spare_group end-2 end] [lrange $spare_group 0 end-3]] {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index $master }
  }
  lappend members tielo TIELOx1 tiehi TIEHIx1
  foreach {name master} $members {
    set cell_master [[ord::get_db] findMaster $master$flavour_suffix]
    if {$cell_master eq "NULL"} { error "spares: no master $master$flavour_suffix" }
    set inst [odb::dbInst_create $block $cell_master ${prefix}_$name]
    set place [nearest_place $x $y [$cell_master getWidth]]
    if {$place eq ""} { error "spares: no free site for ${prefix}_$name" }
    lassign $place place_x place_y
    $inst setOrient [dict get $row_orient $place_y]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    if {$name eq "flop_0"} {
      # Gather the rest of the group around its first cell, since a centre above a macro
      # would spread the group to both sides of it.
      set x [expr {$place_x + [$cell_master getWidth] / 2}]
      set y [expr {$place_y + $row_height / 2}]
    }
    take_interval $place_y $place_x [expr {$place_x + [$cell_master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$name in {tielo tiehi}} { $iterm connect [dict get $ties $name] }
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match {nand2*} $name] || [string match {oai22*} $name] || [string match {xnor2*} $name]} {
        $iterm connect [dict get $ties tiehi]
      } else {
        $iterm connect [dict get $ties tielo]
      }
    }
    if {![string match flop* $name]} { set_dont_touch [get_cells ${prefix}_$name] }
    if {$name ni {tielo tiehi}} { incr spare_count }
  }
  foreach net [dict values $ties] { set_dont_touch [get_nets [$net getName]] }
  if {[llength $queue] == 0 && $added_groups < $added_groups_max} {
    lassign [farthest_cell $block $cell_places] distance name far_x far_y
    if {$distance > $spare_max_distance * $dbu} {
      puts [format "spares: %s lies %.1f um from every whole group, so a group is added beside it" $name \
        [expr {$distance / double($dbu)}]]
      lappend queue [list [nearest_named_unit $named_places [list $far_x $far_y]] $far_x $far_y]
      incr added_groups
    }
  }
}
puts [format "spares: %d spare cells in %d groups, %.2f%% of %d standard cells" $spare_count [llength $centres] \
  [expr {100.0 * $spare_count / ([dict size $units] + $spare_count)}] [expr {[dict size $units] + $spare_count}]]

# report the groups by unit, and the worst distance from a cell to a whole group
set group_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [value_or $group_boxes $group [list $x $y $x $y]] x0 y0 x1 y1
  dict set group_boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set worst [lindex [farthest_cell $block $cell_places] 0]
set report [open $reports/4_place_spares.rpt w]
puts $report [format "%-10s %10s %7s %8s %6s" unit area_um2 share expected groups]
foreach unit [lsort [dict keys $unit_area]] {
  set area [dict get $unit_area $unit]
  puts $report [format "%-10s %10.1f %6.1f%% %8.2f %6d" $unit [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / $total_area}] [expr {[llength $centres] * $area / $total_area}] [value_or $group_index $unit 0]]
}
dict for {group box} $group_boxes {
  lassign $box x0 y0 x1 y1
  puts $report [format "%-22s centre %7.2f %7.2f, spread %5.2f x %5.2f um" $group [expr {($x0 + $x1) / 2.0 / $dbu}] \
    [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
puts $report [format "worst distance from a cell to a whole group %.1f um, limit %.1f um" [expr {$worst / double($dbu)}] $spare_max_distance]
close $report
puts [string trim [exec cat $reports/4_place_spares.rpt]]
if {$worst > $spare_max_distance * $dbu} { error "spares: a cell lies beyond $spare_max_distance um of every group" }
