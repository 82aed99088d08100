# Decaps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [cell_units]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# row pieces by bottom edge, with their orientation
set pieces {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

# Keep the sites around each spare group free of decaps, for the wiring of a later metal-only fix.
set keepouts {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {![dict exists $keepouts $group]} {
    dict set keepouts $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $keepouts $group] x0 y0 x1 y1
  dict set keepouts $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set margin_x [expr {round([lindex $spare_decap_keepout 0] * $dbu)}]
set margin_y [expr {round([lindex $spare_decap_keepout 1] * $dbu)}]
set keepouts [lmap {group box} $keepouts {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]
}]

# Collect the free gaps of every row with the unit of their nearest cell, less the keep-outs.
set contents [row_contents]
set gaps {}
dict for {y row_pieces} $pieces {
  set cells [value_or $contents $y {}]
  foreach piece [lsort -integer -index 0 $row_pieces] {
    lassign $piece piece_x0 piece_x1
    set cursor $piece_x0
    set bounds {}
    foreach cell $cells index [lsearch -all $cells *] {
      lassign $cell x0 x1 name
      if {$x1 <= $piece_x0 || $x0 >= $piece_x1} continue
      if {$x0 > $cursor} { lappend bounds [list $cursor $x0 $index] }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $piece_x1} { lappend bounds [list $cursor $piece_x1 [llength $cells]] }
    foreach bound $bounds {
      lassign $bound x0 x1 index
      set intervals [list [list $x0 $x1]]
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$y + $row_height <= $ky0 || $y >= $ky1} continue
        set intervals [concat {*}[lmap interval $intervals {
          lassign $interval a b
          if {$b <= $kx0 || $a >= $kx1} { list $interval } else {
            set parts {}
            if {$a < $kx0} { lappend parts [list $a $kx0] }
            if {$b > $kx1} { lappend parts [list $kx1 $b] }
            set parts
          }
        }]]
      }
      # The unit and flavour come from the cell on the gap's west side, else its east side.
      set unit [row_unit $contents $units $y $x0]
      set neighbour [lindex $cells [expr {$index > 0 ? $index - 1 : $index}] 2]
      set flavour L
      if {$neighbour ne "" && [regexp {_ASAP7_75t_(R|L|SL)$} [[[$block findInst $neighbour] getMaster] getName] -> vt]} {
        set flavour $vt
      }
      foreach interval $intervals {
        lassign $interval a b
        set a [expr {$piece_x0 + (($a - $piece_x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$b - $a >= $site_width} { lappend gaps [list $y $a $b $unit $flavour] }
      }
    }
  }
}

# Keep part of each unit's free sites for the ECO's hold buffers, in chunks spread evenly over its
# gaps, then fill the rest of each gap with the largest decaps that fit.
set free_sites {}
foreach gap $gaps {
  lassign $gap y a b unit
  dict incr free_sites $unit [expr {($b - $a) / $site_width}]
}
set credit {}
set kept {}
set decap_masters [lmap name $decap_cells {
  dict create R [[ord::get_db] findMaster ${name}_ASAP7_75t_R] L [[ord::get_db] findMaster ${name}_ASAP7_75t_L] \
    SL [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}]
set decap_count 0
foreach gap $gaps {
  lassign $gap y a b unit flavour
  set sites [expr {($b - $a) / $site_width}]
  set reserve [expr {[value_or $eco_hold_counts $unit 0] * $eco_hold_chunk_sites * $eco_hold_reserve_factor}]
  set share [expr {[value_or $free_sites $unit 0] > 0 ? double($reserve) / [dict get $free_sites $unit] : 0.0}]
  dict set credit $unit [expr {[value_or $credit $unit 0.0] + $share * $sites}]
  set chunks [expr {min(int([dict get $credit $unit] / $eco_hold_chunk_sites), $sites / $eco_hold_chunk_sites)}]
  dict set credit $unit [expr {[dict get $credit $unit] - $chunks * $eco_hold_chunk_sites}]
  dict incr kept $unit [expr {$chunks * $eco_hold_chunk_sites}]
  set x [expr {$a + $chunks * $eco_hold_chunk_sites * $site_width}]
  foreach masters $decap_masters {
    set master [dict get $masters $flavour]
    while {$x + [$master getWidth] <= $b} {
      set inst [odb::dbInst_create $block $master decap_$decap_count]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr decap_count
      incr x [$master getWidth]
    }
  }
}
puts "decaps: $decap_count decap cells placed"
foreach unit [lsort [dict keys $free_sites]] {
  puts [format "decaps: %-10s %6d free sites, %5d kept for hold buffers (%d wanted)" [expr {$unit eq "" ? "none" : $unit}] \
    [dict get $free_sites $unit] [value_or $kept $unit 0] \
    [expr {round([value_or $eco_hold_counts $unit 0] * $eco_hold_chunk_sites * $eco_hold_reserve_factor)}]]
}
