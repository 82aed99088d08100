# Distance lane alone

# Clock
source [file join [file dirname [info script]] captiva_bq_grades.sdc]
create_clock -name clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Functional mode holds scan enable low, so the clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Bank read data leaves the SRAM 218 ps after its clock, 240 ps with the
# macro's 10% derate, and is subtracted in the same cycle.
set_input_delay -clock clk -max 240 [get_ports {slot[*]}]
set_input_delay -clock clk -min 0 [get_ports {slot[*]}]

# Sequencer and configuration registers
set register_inputs [get_ports {reset issue slot_valid centroid[*] radius_sq[*]}]
set_input_delay -clock clk -max 150 $register_inputs
set_input_delay -clock clk -min 0 $register_inputs

# Hit and index registers, read by the collector
# The collector takes half the period, as the core reset and scan ports do.
set collector_budget [expr {0.5 * $grade_period}]
set_output_delay -clock clk -max $collector_budget [get_ports {hit index[*]}]
set_output_delay -clock clk -min 0 [get_ports {hit index[*]}]
