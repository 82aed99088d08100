# View check case constraints common to both modes

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set core_half [expr {0.5 * $core_period}]

# Core reset
set_input_delay {*}$core_clock -max $core_half [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Point stream, west edge
set stream_inputs [get_ports {pt_valid pt_data[*]}]
set stream_outputs [get_ports pt_ready]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Group output, east edge
set_output_delay {*}$core_clock -max $group_budget [get_ports grp_valid]
set_output_delay {*}$core_clock -min 0 [get_ports grp_valid]

# APB, north edge
set apb_inputs [get_ports apb_psel]
set apb_outputs [get_ports {apb_prdata[*]}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan enable, north edge
set_input_delay {*}$core_clock -max $core_half [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
