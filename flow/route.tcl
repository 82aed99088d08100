# Routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]
source [file join [file dirname [info script]] clock_spread.tcl]

read_fast_libraries
read_db $results/5_cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The port delays' reference registers are chosen on the placement's parasitics.
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC) { estimate_parasitics -placement }
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# route globally and count the overflow, with no report of an earlier run left to count
file delete -force $reports/6_congestion.rpt $reports/6_congestion_repair.rpt $reports/6_route_drc.rpt
global_route -guide_file $results/6_global.guide -congestion_report_file $reports/6_congestion.rpt -allow_congestion -verbose

# The report lists each overflowing gcell and is written only where there are some.
set overflow [count_markers $reports/6_congestion.rpt]
puts "route: global route overflow on $overflow gcells"

# Set the SRAM clock leads again on the global routes, rerouting each change before it is timed
set sram_leads [read_sram_leads [file join [file dirname [info script]] $sram_lead_file]]
global_route -start_incremental
trim_sram_leads $sram_leads {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
} 10

# time on the global routes and repair to the margins that sign-off must keep
estimate_parasitics -global_routing
report_timing_summary $reports/6_global
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
if {$setup_slack < $route_setup_margin || $hold_slack < $route_hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  recover_leakage 6_global $route_setup_margin $route_hold_margin
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $reports/6_global_repaired
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
trim_sram_leads $sram_leads {estimate_parasitics -global_routing} 0
incr overflow [count_markers $reports/6_congestion_repair.rpt]
write_guides $results/6_global_repaired.guide
report_row_fill "global route"
write_db $results/6_global.odb
puts [format "route: global route overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup_slack $hold_slack]

# A trial of an outline ends here.
if {[info exists ::env(FLOW_GLOBAL_ONLY)]} { exit }

# Stop before the detailed route unless the global route is clean and timing nearly met.
if {$overflow > 0 || $setup_slack < $route_setup_limit || $hold_slack < $route_hold_limit} {
  error [format "route: stopped at the global route, overflow %d, setup %.1f ps, hold %.1f ps" \
    $overflow $setup_slack $hold_slack]
}

# place decaps in the free sites, so that the detailed route sees their M1
source [file join [file dirname [info script]] decaps.tcl]
check_placement -verbose
global_connect

# route in detail and count the router's violations
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
set violations [count_markers $reports/6_route_drc.rpt]
puts "route: $violations violations after the detailed route"
if {$violations > 0} {
  write_db $results/6_route_unfinished.odb
  error "route: stopped, the detailed route ended with $violations violations, see $reports/6_route_drc.rpt"
}

# ASAP7's technology LEF has no antenna rules, so this check finds nothing by construction.
set antennas [check_antennas -report_file $reports/6_antenna.rpt]
puts "route: $antennas antenna violations"

# fill every row, keeping the taps, and connect the supplies of the fill
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies $reports/6_route_grid
report_decaps $reports/6_route_decaps.rpt

report_row_fill route

# Save the routed database
write_db $results/6_route.odb

# time on the parasitics that sign-off extracts
extract_parasitics_of $results/6_route.spef
report_timing_summary $reports/6_route
puts [format "route: setup %.1f ps, hold %.1f ps on the extracted layout" [worst_slack_of max] [worst_slack_of min]]

# Bring the clk register spread to its aim on these parasitics, here rather than in the ECO, which
# reads its port delays' reference registers on the tree as it stands and moves no clock cell.
# A change of flavour moves no wire, so the parasitics still hold.
if {[trim_clock_spread clk $clock_spread_aim $clock_spread_moves] > 0} {
  write_db $results/6_route.odb
  report_timing_summary $reports/6_route_spread
  puts [format "route: setup %.1f ps, hold %.1f ps with the spread trimmed" [worst_slack_of max] [worst_slack_of min]]
}
