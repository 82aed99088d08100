# View check case constraints, functional mode, as the layout resolves them
current_design captiva_bq
create_clock -name clk -period 937.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name apb_pclk -period 10000.0000 [get_ports {apb_pclk}]
set_propagated_clock [get_clocks {apb_pclk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {rst_n}]
set_input_delay 468.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_valid}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_data[0]}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_data[1]}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {scan_en}]
set_input_delay 468.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_psel}]
set_input_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_psel}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_ready}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {pt_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {grp_valid}]
set_output_delay 610.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core_q/CLK}] [get_ports {grp_valid}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {apb_pclk}] -min -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 5000.0000 -clock [get_clocks {apb_pclk}] -max -add_delay -reference_pin [get_pins {u_apb_q/CLK}] [get_ports {apb_prdata[1]}]
set_case_analysis 0 [get_ports {scan_en}]
set_false_path -hold\
    -from [get_clocks {apb_pclk}]\
    -to [get_clocks {clk}]
set_max_delay\
    -ignore_clock_latency\
    -from [get_clocks {apb_pclk}]\
    -to [get_clocks {clk}] 937.0000
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

# Environment
set_load -pin_load 5.0000 [get_ports {apb_prdata[0]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[1]}]
set_load -pin_load 5.0000 [get_ports {grp_valid}]
set_load -pin_load 5.0000 [get_ports {pt_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_psel}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pt_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pt_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pt_data[1]}]
