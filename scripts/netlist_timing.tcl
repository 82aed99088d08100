# Netlist timing at the slow corner

set report $env(TIMING_REPORT)
puts "netlist_timing: $env(TIMING_TOP) against $env(TIMING_SDC), ideal clocks and no wire parasitics"

# Read the views and the netlist
# The kit's Liberty has timing groups on output pins, which the timer reports and skips.
suppress_msg 1212
foreach library $env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $env(TIMING_NETLIST)
link_design $env(TIMING_TOP)
read_sdc $env(TIMING_SDC)

# Report the worst endpoints and paths
check_setup -verbose > $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report

# Print the summary
puts "netlist_timing: worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
puts "netlist_timing: report in $report"
