# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]

read_db $results/3_grid.odb
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# Keep the group output head in a band along the east edge, between the result buffers. The
# placer otherwise draws its registers up to 45 um west, towards the result buffers' data pins,
# and the port budget leaves no time for that wire. The band takes every cell from each grp_
# output port back to the registers that launch it, and every gate from grp_ready forward to
# the registers that it reaches. The band fences out every cell that it does not hold, so the
# port buffers join it once they exist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_x [expr {[$core xMax] - round($head_band_width * $dbu)}]
set band_south [$core yMin]
set band_north [$core yMax]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $band_x} continue
  if {[$box yMax] < $die_middle} {
    set band_south [expr {max($band_south, [$box yMax] + $halo)}]
  } else {
    set band_north [expr {min($band_north, [$box yMin] - $halo)}]
  }
}

set head_cells {}
set nets [lmap bterm [$block getBTerms] {
  if {![string match grp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  $bterm getNet
}]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $head_cells [$inst getName]]} continue
    dict set head_cells [$inst getName] $inst
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set nets $next
}

set nets [list [[$block findBTerm grp_ready] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $head_cells [$inst getName]]} continue
      if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} continue
      dict set head_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
}

set head_region [odb::dbRegion_create $block output_head]
odb::dbBox_create $head_region $band_x $band_south [$core xMax] $band_north
dict for {name inst} $head_cells { $head_region addInst $inst }
puts [format "place: %d output head cells in a band %.2f um wide from y %.2f to %.2f um" [dict size $head_cells] \
  $head_band_width [expr {$band_south / double($dbu)}] [expr {$band_north / double($dbu)}]]

# place once by wire length, to stitch the chains by location
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# place again, driven by timing, with the chains in
global_placement -skip_io -timing_driven -density $place_density

# Move each SRAM's clock gate beside the macro's clock pin, so that the tree reaches the macro at the gate.
set reach [expr {round(($macro_halo + $pin_edge_keepout + 0.5) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set gate [$driver getInst]
  set pin_box [$clock_pin getBBox]
  if {[$pin_box xMin] > [[$inst getBBox] xMin]} {
    set x [expr {[[$inst getBBox] xMax] + $reach}]
  } else {
    set x [expr {[[$inst getBBox] xMin] - $reach - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

# Give every port a buffer of its own, so that no port meets logic directly.
buffer_ports -inputs -outputs

# move the grp_ port buffers into the band
foreach bterm [$block getBTerms] {
  if {![string match grp_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] { $head_region addInst [$iterm getInst] }
}

# repair slew, load and fanout, then legalise
repair_design
detailed_placement
check_placement -verbose

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# move cells with slack to spare to slower flavours
estimate_parasitics -placement
recover_leakage 4_place $place_leakage_margin $hold_margin

# place the spare groups in the free sites and fix them
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose

# check supplies and constraints, then report
global_connect
check_supplies $reports/4_place_grid
estimate_parasitics -placement
check_constrained $reports/4_place_constrained.rpt
report_worst_slack -max > $reports/4_place_wns.rpt
report_tns > $reports/4_place_tns.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_design_area > $reports/4_place_area.rpt
foreach report {wns tns area} { puts [string trim [exec cat $reports/4_place_$report.rpt]] }

# save the database, a DEF for the early sign-off and the netlist for equivalence
report_row_fill placement
write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog -remove_cells [list $tap_cell] $results/4_place.v
