# Captiva-BQ constraints common to both modes

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock path slew, twice the aim of the tree's leaves, for its trunks and the SRAM clock pins
set_max_transition -clock_path 75 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterised at the typical corner only, so the macros
# take twice the derate of the standard cells.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The tester holds scan enable for the whole mode, low in functional
# operation and high while the chains shift.
set_case_analysis $scan_enable [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set core_half [expr {0.5 * $core_period}]
set apb_half [expr {0.5 * $apb_period}]

# Core reset
set_input_delay {*}$core_clock -max $core_half [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Point and query streams, west edge
set stream_inputs [get_ports {pt_valid pt_data[*] qry_valid qry_data[*]}]
set stream_outputs [get_ports {pt_ready qry_ready}]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Group output, east edge
set group_inputs [get_ports grp_ready]
set group_outputs [get_ports {grp_valid grp_data[*]}]
set_input_delay {*}$core_clock -max $group_budget $group_inputs
set_input_delay {*}$core_clock -min 0 $group_inputs
set_output_delay {*}$core_clock -max $group_budget $group_outputs
set_output_delay {*}$core_clock -min 0 $group_outputs

# APB, north edge
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan, north edge
# Chain 0 starts with the apb_pclk flops, so its input is timed on that clock.
set scan_core_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max $core_half $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_input_delay {*}$apb_clock -max $apb_half [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
