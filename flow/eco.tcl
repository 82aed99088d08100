# Routed ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]
source [file join [file dirname [info script]] clock_spread.tcl]

read_fast_libraries
read_db $results/6_route.odb
set ::clock_tree_built 1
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

# Time the layout on the parasitics that sign-off extracts
proc extract {spef} { extract_parasitics_of $spef }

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

# The worst slack of the paths that the options name, over every mode and corner, or "" for none
proc slack_of {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return "" }
  get_property $path slack
}

# Repair the hold of each endpoint that hold repair leaves under hold_margin on its own, by the
# edit that brings its hold nearest the margin while setup through every pin that the edit slows
# keeps setup_floor, the larger setup of two that reach the margin. The edits: a delay cell of
# delay_cells on the pin where the hold path enters its last gate, which delays that path alone,
# or on the endpoint; the last gate one or two flavours slower; or none. Where none of these
# reaches the margin, each is tried again with the endpoint's flop in its other flavours and then
# in the other sizes of its kind, whose setup and hold times differ, as long as the paths from the
# flop keep setup_floor and their hold stays at the margin or where it was. Flavours of one cell
# share footprint and pins, so those steps move no wire; a flop of another size is placed and
# wired again by the round.
proc delay_hold_leftovers {hold_margin setup_floor delay_cells} {
  # Take the endpoints first and each one's worst path afresh, since an edit can take pins off the
  # paths found before it (a flavour step replaces a gate's pins).
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    if {![dict exists $endpoints [get_full_name $endpoint]]} { dict set endpoints [get_full_name $endpoint] $endpoint }
  }
  set treated 0
  dict for {name endpoint} $endpoints {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} continue
    incr treated
    if {[catch { delay_hold_endpoint $name $endpoint $path $hold_margin $setup_floor $delay_cells } message]} {
      puts "eco: hold on $name not treated, the timer stopped: [lindex [split $::errorInfo \n] 0]"
      # take out a trial cell that the stop left in; remove_buffers with no cell would take out all
      set left [get_cells -quiet eco_trial_buffer*]
      if {[llength $left]} { remove_buffers $left }
    }
  }
  return $treated
}

proc delay_hold_endpoint {name endpoint path hold_margin setup_floor delay_cells} {
  set block [ord::get_db_block]
  set points [get_property $path points]
  set places [list $endpoint]
  set gate ""
  if {[llength $points] >= 3} {
    # never a clock pin: a path straight from a register starts at its clock pin
    set input [get_property [lindex $points end-2] pin]
    if {![get_property $input is_clock]} { set places [list $input $endpoint] }
    set output [get_property [lindex $points end-1] pin]
    if {![get_property $output is_port]} { set gate [sta::sta_to_db_inst [$output instance]] }
  }
  # the endpoint's flop and its clock pin, where the endpoint is a flop's input
  set flop_masters {}
  set clock_pin ""
  if {![get_property $endpoint is_port]} {
    set flop [sta::sta_to_db_inst [$endpoint instance]]
    set flop_masters [list [[$flop getMaster] getName]]
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {[get_property $pin is_register_clock]} { set clock_pin $pin }
    }
  }
  if {$clock_pin eq ""} {
    set flop_masters [list {}]
  } else {
    # the flop's other flavours first, then the other sizes of its kind in every flavour
    set footprint [footprint_of [lindex $flop_masters 0]]
    regexp {^(.*x)[0-9]+$} $footprint -> kind
    set sizes [lsort -unique [lmap lib_cell [get_lib_cells -quiet */${kind}*] {
      set cell_name [get_name $lib_cell]
      if {![regexp "^${kind}\\d+\$" [footprint_of $cell_name]]} continue
      footprint_of $cell_name
    }]]
    foreach size [concat [list $footprint] [lsearch -all -inline -not -exact $sizes $footprint]] {
      foreach flavour $::vt_flavours {
        set master "${size}_ASAP7_75t_$flavour"
        if {$master ni $flop_masters && [[ord::get_db] findMaster $master] ne "NULL"} { lappend flop_masters $master }
      }
    }
    set from_hold [slack_of min -from $clock_pin]
  }
  set first_hold [get_property $path slack]
  set best ""
  set best_key [list [expr {min($first_hold, $hold_margin)}] -1e9]
  foreach flop_master $flop_masters {
    # A flop of another size is placed and wired again by the round, which the trial does not see:
    # on the block one such step read 13.3 ps of setup on the old wires and gave -0.04 ps once
    # placed and routed, so it must keep the floor with 10 ps to spare.
    set floor_guard 0.0
    if {$flop_master ne "" && [footprint_of $flop_master] ne [footprint_of [lindex $flop_masters 0]]} { set floor_guard 10.0 }
    if {$flop_master ne [lindex $flop_masters 0]} {
      # another flavour of the flop only where the flop's own flavour reached nothing
      if {[lindex $best_key 0] >= $hold_margin} break
      swap_flavour $flop $flop_master
      set from_setup [slack_of max -from $clock_pin]
      set from_new_hold [slack_of min -from $clock_pin]
      if {$from_setup eq "" || $from_setup < $setup_floor || $from_new_hold eq "" || $from_new_hold < min($from_hold, $hold_margin)} {
        swap_flavour $flop [lindex $flop_masters 0]
        continue
      }
    }
    set trials [list [list none {}]]
    if {$gate ne ""} {
      set master [[$gate getMaster] getName]
      foreach step {1 2} {
        set master [slower_master $master]
        if {$master eq ""} break
        lappend trials [list flavour $master]
      }
    }
    foreach place $places { foreach cell $delay_cells { lappend trials [list cell [list $place $cell]] } }
    set cell_failed {}
    foreach trial $trials {
      lassign $trial kind what
      switch $kind {
        none {
          set hold [slack_of min -to $endpoint]
          set setup [slack_of max -to $endpoint]
        }
        flavour {
          set gate_master [[$gate getMaster] getName]
          swap_flavour $gate $what
          set hold [slack_of min -to $endpoint]
          set setup [slack_of max -through $output]
          swap_flavour $gate $gate_master
        }
        cell {
          lassign $what place cell
          # delay cells come fastest first: once one breaks the floor on a pin, so do the rest
          if {[dict exists $cell_failed [get_full_name $place]]} continue
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $place] -filter "direction == output"]
          set through [expr {[llength $driver] == 1 ? [list -through $driver] : [list -through $place]}]
          set buffer [insert_buffer -buffer_cell $cell -load_pins $place -buffer_name eco_trial_buffer -net_name eco_trial]
          set hold [slack_of min -to $endpoint]
          # setup through the net's driver, whose other loads the new cell's input slows too
          set setup [slack_of max {*}$through]
          remove_buffers [get_cells [$buffer getName]]
          if {$setup ne "" && $setup < $setup_floor} { dict set cell_failed [get_full_name $place] 1 }
        }
      }
      if {$hold eq "" || $setup eq "" || $setup < $setup_floor + $floor_guard} continue
      set key [list [expr {min($hold, $hold_margin)}] $setup]
      if {[lindex $key 0] > [lindex $best_key 0] + 0.01
          || ([lindex $key 0] > [lindex $best_key 0] - 0.01 && [lindex $key 1] > [lindex $best_key 1])} {
        set best [list $flop_master $kind $what $hold $setup]
        set best_key $key
      }
    }
    if {$flop_master ne [lindex $flop_masters 0]} { swap_flavour $flop [lindex $flop_masters 0] }
  }
  if {$best eq "" || [lindex $best 3] <= $first_hold} {
    puts "eco: hold on $name stays, no edit gains hold and keeps the setup floor"
    return
  }
  lassign $best flop_master kind what hold setup
  set text ""
  if {$flop_master ne [lindex $flop_masters 0]} {
    swap_flavour $flop $flop_master
    set text ", flop from [lindex $flop_masters 0] to $flop_master"
  }
  switch $kind {
    flavour {
      set text "[get_full_name [get_cells -of_objects $output]] from [[$gate getMaster] getName] to $what$text"
      swap_flavour $gate $what
    }
    cell {
      lassign $what place cell
      insert_buffer -buffer_cell $cell -load_pins $place -buffer_name eco_hold_buffer -net_name eco_hold
      set text "$cell ahead of [get_full_name $place]$text"
    }
    none { set text [string range $text 2 end] }
  }
  puts [format "eco: hold on %s, %s, %.1f ps (setup %.1f ps)" $name $text $hold $setup]
}

# Write the routed layout as it stands first: the final layout where no round follows
write_final

# Time the routed layout on extracted parasitics, with the SRAM clock leads. The constraints are
# read after the parasitics, so that the port delays count from the registers that sign-off's
# sessions choose.
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC) { extract $results/7_eco_before.spef }
report_port_references $reports/7_eco_references.rpt
report_timing_summary $reports/7_eco_before
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
puts [format "eco: setup %.1f ps, hold %.1f ps on the routed layout" $setup_slack $hold_slack]
puts "eco: [leads_off] SRAM clock leads off their targets by more than $eco_lead_tolerance ps"
set edited 0

# The setup slack that the hold repair of single endpoints below may leave. The grp_ready paths into
# the output head hold the worst setup at 0.833 ns and the worst hold at FF, and this floor keeps
# the former 0.5 ps over the +6.5 ps of release 1.5 while hold is brought to its target.
set hold_setup_floor 7.0

# The SRAM branch buffers whose loads see more slew than the aim
proc slews_off {} {
  set block [ord::get_db_block]
  llength [lmap macro [dict keys $::sram_leads] {
    if {[branch_slew [$block findInst "sram_clock_buffer_$macro"]] <= $::sram_clock_slew_aim} continue
    set macro
  }]
}

# The state that the rounds below judge: worst setup and hold, SRAM leads off, clk register spread
# and SRAM branches over the slew aim
proc eco_state {} {
  list [worst_slack_of max] [worst_slack_of min] [leads_off] [arrival_spread [late_arrivals [clock_register_pins clk]]] [slews_off]
}

# Whether a state still needs a round. The clk register spread is the route stage's to set, before
# the constraints here choose the port delays' reference registers, and no round moves the tree.
proc eco_wanted {state} {
  lassign $state setup hold leads spread slews
  expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_floor || $leads > 0 || $slews > 0}
}

# Whether a round moved what it was run for
proc eco_progress {before after} {
  lassign $before setup hold leads spread slews
  lassign $after new_setup new_hold new_leads new_spread new_slews
  expr {($setup < $::eco_setup_margin && $new_setup > $setup + 0.5) || ($hold < $::eco_hold_floor && $new_hold > $hold + 0.5)
    || $new_leads < $leads || $new_slews < $slews}
}

# Rounds of repair on the routed layout. Each steps each SRAM lead that is off, repairs setup to the
# margin, gives slack beyond it back as leakage in the first round, and repairs hold. Each round
# times its edits on the wires from before its reroute, so the next one starts from the new wires,
# while some figure is still off and the last round moved it.
set state [eco_state]
puts [format "eco: clk register spread %.1f ps, %d SRAM branches over the slew aim of %.1f ps, on the routed layout" \
  [lindex $state 3] [lindex $state 4] $sram_clock_slew_aim]
for {set round 1} {$round <= $eco_rounds && [eco_wanted $state]} {incr round} {
  eco_round eco_round_$round {
    set nets [trim_sram_leads $sram_leads {} 1]
    if {[worst_slack_of max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    if {$round == 1} { recover_leakage 7_eco $eco_leakage_margin $eco_hold_margin }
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
  set after [eco_state]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d SRAM leads off, clk register spread %.1f ps, %d SRAM branches over the slew aim" $round {*}$after]
  set moved [eco_progress $state $after]
  set state $after
  if {!$moved} break
}

if {$edited} {
  write_db $results/7_eco.odb
  write_final
  puts [format "eco: setup %.1f ps, hold %.1f ps after the ECO" [worst_slack_of max] [worst_slack_of min]]
}
puts [format "eco: clk register spread %.1f ps after the ECO" [lindex $state 3]]
trim_sram_leads $sram_leads {} 0
report_decaps $reports/7_eco_decaps.rpt
