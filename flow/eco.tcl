# Routed ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]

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
set sram_leads [read_sram_leads [file join [file dirname [info script]] $sram_lead_file]]

# Write the final database, the DEF for sign-off and the netlist without physical cells.
proc write_final {} {
  set route_dir $::env(FLOW_ROUTE_DIR)
  report_row_fill "final layout"
  file mkdir $route_dir
  write_db $route_dir/captiva_bq.odb
  write_def $route_dir/captiva_bq.def
  write_verilog -remove_cells [concat $::filler_cells $::decap_masters [list $::tap_cell]] $route_dir/captiva_bq.v
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The SRAM clock leads that miss their targets by more than the ECO's tolerance
proc leads_off {} {
  lassign [sram_lead_errors $::sram_leads] mean errors
  llength [lmap {macro error} $errors { if {abs($error) <= $::eco_lead_tolerance} continue; set macro }]
}

# Run one round of edits on the routed layout: take out the fill, make the edits, legalise only
# new and resized cells, route again every net whose pins changed or moved, fill, and extract.
proc eco_round {name edits} {
  set block [ord::get_db_block]
  # A change of flavour keeps the footprint and every pin shape, so it moves no cell and no wire.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint_of [[$inst getMaster] getName]] [$inst getLocation]]
  }
  file delete -force $::reports/7_${name}_drc.rpt
  # Take out the fillers alone. The decaps stay fixed where the routing step put them, and new
  # cells go into the sites that it kept free.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::filler_cells} { odb::dbInst_destroy $inst }
  }
  global_route -start_incremental
  set edited_nets [uplevel #0 $edits]

  # Lock the cells that the edits left alone, so that legalising moves only new and resized ones.
  set untouched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [footprint_of [[$inst getMaster] getName]]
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
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq [list [footprint_of [[$inst getMaster] getName]] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net_name $edited_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $name, [llength [dict keys $touched]] nets routed again"
  global_route -end_incremental -congestion_report_file $::reports/7_${name}_congestion.rpt
  detailed_route -output_drc $::reports/7_${name}_drc.rpt -verbose 1
  set violations [count_markers $::reports/7_${name}_drc.rpt]
  puts "eco: $name, $violations violations after the detailed route"
  if {$violations > 0} {
    write_db $::results/7_eco_unfinished.odb
    error "eco: stopped, the detailed route ended with $violations violations, see $::reports/7_${name}_drc.rpt"
  }
  set antennas [check_antennas -report_file $::reports/7_${name}_antenna.rpt]
  puts "eco: $name, $antennas antenna violations"

  # fill again, connect the new cells and time the result
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
  check_supplies $::reports/7_${name}_grid
  extract $::results/7_${name}.spef
  report_timing_summary $::reports/7_${name}
}

# Write the routed layout as it stands first, because extraction drops the router's patches.
write_final

# time the routed layout on extracted parasitics, with the SRAM clock leads
extract $results/7_eco_before.spef
report_timing_summary $reports/7_eco_before
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
puts [format "eco: setup %.1f ps, hold %.1f ps on the routed layout" $setup_slack $hold_slack]
puts "eco: [leads_off] SRAM clock leads off their targets by more than $eco_lead_tolerance ps"
set edited 0

# Repair timing to the margins, with one step on each lead that is off.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || [leads_off] > 0} {
  eco_round eco_timing {
    set nets [trim_sram_leads $sram_leads {} 1]
    if {[worst_slack_of max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    recover_leakage 7_eco $eco_leakage_margin $eco_hold_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

    # Put a buffer ahead of each scan input that hold repair leaves under the margin (RSZ-0064).
    # A scan input's setup in the shift mode has nanoseconds to spare, so the buffer costs nothing.
    set leftover_buffer BUFx2_ASAP7_75t_R
    set leftovers {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} { lappend leftovers [get_full_name $pin] }
    }
    foreach pin [lsort -unique $leftovers] {
      insert_buffer -buffer_cell $leftover_buffer -load_pins [get_pins $pin] -buffer_name eco_hold_buffer -net_name eco_hold
    }
    puts "eco: [llength [lsort -unique $leftovers]] scan inputs under the hold margin get a buffer each"
    set nets
  }
  incr edited
}

# Step the leads again on the extracted layout until they lie within the tolerance.
for {set round 1} {$round <= $eco_lead_rounds && [leads_off] > 0} {incr round} {
  eco_round eco_leads_$round { trim_sram_leads $sram_leads {} 1 }
  incr edited
}

if {$edited} {
  write_db $results/7_eco.odb
  write_final
  puts [format "eco: setup %.1f ps, hold %.1f ps after the ECO" [worst_slack_of max] [worst_slack_of min]]
}
trim_sram_leads $sram_leads {} 0
report_decaps $reports/7_eco_decaps.rpt
