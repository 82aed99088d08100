# Captiva-BQ functional mode

# The core period is the speed grade's; the port budgets stay in ps at every grade,
# since the wires and logic outside the block do not get faster with its clock.
source [file join [file dirname [info script]] captiva_bq_grades.sdc]
set core_period $grade_period
set apb_period 10000
set scan_enable 0
set stream_budget 420
set group_budget 610
set apb_budget 5000

source [file join [file dirname [info script]] captiva_bq_common.sdc]

# Crossings between clk and apb_pclk
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchroniser or carries a word that the request and acknowledge handshake
# holds still until it is taken, so each is bounded to one core period, far
# inside the two synchroniser cycles, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $core_period
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
