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

# Put a delay cell ahead of each endpoint whose hold lies under hold_margin, where setup through
# the new cell keeps setup_floor. The cell goes on the pin where the hold path enters its last gate,
# which delays that path alone, or else on the endpoint. The first of delay_cells, fastest first,
# that brings hold to the margin is taken, or else the one that comes nearest.
# Where no delay cell keeps the setup floor, move the last gate of the hold path to the next slower
# flavour while hold gains and setup through the gate keeps the floor. Flavours of one cell share
# their footprint and pins, so no wire changes.
proc slow_last_gate {name path setup_floor} {
  set points [get_property $path points]
  set output [get_property [lindex $points end-1] pin]
  set gate [get_cells -of_objects $output]
  set inst [[ord::get_db_block] findInst [get_full_name $gate]]
  set first [[$inst getMaster] getName]
  set kept $first
  set kept_hold [get_property $path slack]
  for {set master [slower_master $first]} {$master ne ""} {set master [slower_master $master]} {
    swap_flavour $inst $master
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_property $path endpoint] -group_path_count 1] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $output -group_path_count 1] 0] slack]
    if {$setup < $setup_floor || $hold <= $kept_hold} break
    set kept $master
    set kept_hold $hold
  }
  swap_flavour $inst $kept
  if {$kept eq $first} {
    puts "eco: hold on $name stays, no delay cell or slower flavour of [get_full_name $gate] keeps the setup floor"
  } else {
    puts [format "eco: hold on %s, %s from %s to %s, %.1f ps" $name [get_full_name $gate] $first $kept $kept_hold]
  }
}

proc delay_hold_leftovers {hold_margin setup_floor delay_cells} {
  set done {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $done $name]} continue
    set points [get_property $path points]
    set places [list [get_property [lindex $points end-2] pin] $endpoint]
    set best ""
    set best_hold [get_property $path slack]
    foreach place $places {
      foreach cell $delay_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $place -buffer_name eco_trial_buffer -net_name eco_trial]
        set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0] slack]
        set setup [get_property [lindex [find_timing_paths -path_delay max -through $place -group_path_count 1] 0] slack]
        remove_buffers [get_cells [$buffer getName]]
        if {$setup < $setup_floor} break
        if {$hold > $best_hold} {
          set best [list $place $cell]
          set best_hold $hold
        }
        if {$hold >= $hold_margin} break
      }
      if {$best_hold >= $hold_margin} break
    }
    dict set done $name $best
    if {$best eq ""} {
      slow_last_gate $name $path $setup_floor
      continue
    }
    lassign $best place cell
    insert_buffer -buffer_cell $cell -load_pins $place -buffer_name eco_hold_buffer -net_name eco_hold
    puts [format "eco: hold on %s, %s ahead of %s, %.1f ps" $name $cell [get_full_name $place] $best_hold]
  }
  return [dict size $done]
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

# the setup slack that the hold repair of single endpoints below may leave
set hold_setup_floor 10.0

# Repair timing to the margins, with one step on each lead that is off.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || [leads_off] > 0} {
  eco_round eco_timing {
    set nets [trim_sram_leads $sram_leads {} 1]
    if {[worst_slack_of max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    recover_leakage 7_eco $eco_leakage_margin $eco_hold_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

    # Delay each endpoint that hold repair leaves under the margin (RSZ-0064) on its own. The
    # grp_ready paths into the output head carry the worst hold at FF and the worst setup at
    # 0.833 ns through one buffer tree, where the repair's cells would delay every branch.
    set delay_cells {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R
      HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
    set leftovers [delay_hold_leftovers $eco_hold_margin $hold_setup_floor $delay_cells]
    puts "eco: $leftovers endpoints were under the hold margin after repair"
    set nets
  }
  incr edited

  # Repair setup once more where the new wires took it under that floor, because the round above
  # timed its repairs and the leakage step on the wires from before the reroute.
  if {[worst_slack_of max] < $hold_setup_floor} {
    eco_round eco_setup {
      repair_timing -setup -setup_margin $eco_setup_margin
      list
    }
  }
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
