# Captiva-BQ synthesis

set output_dir $env(SYNTH_DIR)
set top $env(SYNTH_TOP)
set_thread_count $env(SYNTH_THREADS)
puts "synth: $top into $output_dir with $env(SYNTH_THREADS) threads"

# Read the slow corner, standard cells first for their time unit, SRAM views last
foreach library $env(SYNTH_STD_LIBS) {
  read_liberty $library
}
foreach library $env(SYNTH_SRAM_LIBS) {
  read_liberty $library
}

# Read the layers and cell sizes for the wire estimate
read_lef $env(SYNTH_LEFS)

# Port budgets count from the registers' mean clock arrival, so the estimate
# must not give inputs the depth of the clock tree. Without a tree it has no
# skew either, and 3% of the period is kept for it instead.
set_layout_estimate -figures {latency 0 latency_growth 0 aim 0.97}

# Bar cells that have no scan twin or that placement avoids
# DFFHQx4 is the only flop with a Q output and has no scan twin, and the
# asynchronous set and reset flop has none either, so every register maps to
# DFFHQN, which scan insertion swaps for SDFH. Clock gating stays off, so the
# ICG cells need no bar.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep registers as the RTL names them, with their stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top $env(SYNTH_RTL)
link_design $top

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical *u_icg]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# Constrain at the slow corner
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesize, keeping the better of the medium and high effort builds
synthesize -effort high -stages $output_dir/stages

# Write the netlist and reports
write_netlist $output_dir/$top.v
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_estimate > $output_dir/estimate.txt
write_register_record $output_dir/registers.tsv
puts "synth: wrote $output_dir/$top.v"
