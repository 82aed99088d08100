# Routed ECO

source [file join [file dirname [info script]] setup.tcl]

read_fast_libraries
read_db $results/6_route.odb
set ::clock_tree_built 1
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# Write the final database, the DEF for sign-off and the netlist without physical cells.
proc write_final {} {
  set route_dir $::env(FLOW_ROUTE_DIR)
  file mkdir $route_dir
  write_db $route_dir/captiva_bq.odb
  write_def $route_dir/captiva_bq.def
  write_verilog -remove_cells [concat $::filler_cells [list $::tap_cell]] $route_dir/captiva_bq.v
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Write the routed layout as it stands first, because extraction drops the router's patches.
write_final

# time the routed layout on extracted parasitics
extract $results/7_eco_before.spef
report_timing_summary $reports/7_eco_before
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
puts [format "eco: setup %.1f ps, hold %.1f ps on the routed layout" $setup_slack $hold_slack]

if {$setup_slack < $eco_setup_margin || $hold_slack < 0} {
  # note every cell's master and place, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted parasitics, with the fill taken out to give room
  file delete -force $reports/7_eco_drc.rpt
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Lock the cells that the repair left alone, so that legalising moves only new and resized ones.
  set untouched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend untouched $inst
    }
  }
  detailed_placement
  foreach inst $untouched { $inst setPlacementStatus PLACED }

  # take up the wires of every net whose pins changed or moved, and route them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength [dict keys $touched]] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  set violations [count_markers $reports/7_eco_drc.rpt]
  puts "eco: $violations violations after the detailed route"
  if {$violations > 0} {
    write_db $results/7_eco_unfinished.odb
    error "eco: stopped, the detailed route ended with $violations violations, see $reports/7_eco_drc.rpt"
  }
  set antennas [check_antennas -report_file $reports/7_eco_antenna.rpt]
  puts "eco: $antennas antenna violations"

  # fill again and connect the new cells
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  check_supplies $reports/7_eco_grid
  write_db $results/7_eco.odb
  write_final

  extract $results/7_eco_after.spef
  report_timing_summary $reports/7_eco_after
  puts [format "eco: setup %.1f ps, hold %.1f ps after the ECO" [worst_slack_of max] [worst_slack_of min]]
}
