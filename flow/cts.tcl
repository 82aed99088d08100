# Clock tree

source [file join [file dirname [info script]] setup.tcl]

read_fast_libraries
read_db $results/4_place.odb
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock gates off the clock before the tree is built, because the builder would
# balance the macros against the registers, and they must be clocked ahead of them. Each gate
# drives its macro's clock pin alone (25 fF), which the ICGx1 of the wrapper drives with a slew
# of 400 ps at the slow corner, so it takes a stronger gate of the same function.
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  set gate [$driver getInst]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
  lappend sram_gates [list $gate $inst]
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off [$clock_net getName]"

# build the tree
set tree_options {}
if {[info exists ::env(FLOW_CTS_OPTIONS)]} { set tree_options $::env(FLOW_CTS_OPTIONS) }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Collect the tree nets that only buffers separate from the clock port, with their drivers.
proc ungated_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $inst [$output getMTerm]]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each SRAM clock gate a buffer of its own on an early net of the tree, the port's own net
# among them, so that the macro is clocked near the lead ahead of the register mean. The buffer
# stands midway between the net's driver and the gate, so that the long wire loads no branch of
# the register tree much and no stage drives the whole way. Each gate tries its nearest early
# nets in turn, all gates at once, and keeps the one whose measured lead comes closest; a lead
# that is too long can be padded later and one that is too short cannot, so a short one counts
# twice.
estimate_parasitics -placement
set register_mean [mean_register_arrival clk func_slow]
set target [expr {$register_mean - $sram_clock_lead}]
puts [format "cts: register mean arrival %.1f ps at the slow corner, SRAM clock target %.1f ps" $register_mean $target]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set early_nets [list [list $clock_net [list [$port_box xMin] [$port_box yMin]]]]
foreach entry [ungated_tree_nets $clock_net] {
  lassign $entry net driver mterm
  set arrival [clock_arrival [get_pins "[$driver getName]/[$mterm getName]"] func_slow]
  if {$arrival ne "" && $arrival < $target - $sram_branch_delay} { lappend early_nets [list $net [centre $driver]] }
}
puts "cts: [llength $early_nets] early nets to hang the SRAM branches on"

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_gates {
  lassign $entry gate macro
  set name [$gate getName]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[$macro getName]"]
  set net [odb::dbNet_create $block "sram_clock_[$macro getName]"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  dict set sram_buffer $name $buffer

  # order the early nets by their distance from the gate
  lassign [centre $gate] x y
  set ranked {}
  foreach candidate $early_nets {
    lassign $candidate net location
    lassign $location driver_x driver_y
    lappend ranked [list $net $location [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  dict set choices $name [lrange [lsort -integer -index 2 $ranked] 0 [expr {$sram_branch_tries - 1}]]
}

proc hang_branch {gate choice} {
  lassign $choice net location
  lassign $location driver_x driver_y
  lassign [centre $gate] x y
  set buffer [dict get $::sram_buffer [$gate getName]]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
}

set best {}
for {set try 0} {$try < $sram_branch_tries} {incr try} {
  foreach entry $sram_gates {
    lassign $entry gate macro
    set tried [dict get $choices [$gate getName]]
    hang_branch $gate [lindex $tried [expr {min($try, [llength $tried] - 1)}]]
  }
  estimate_parasitics -placement
  foreach entry $sram_gates {
    lassign $entry gate macro
    set name [$gate getName]
    set tried [dict get $choices $name]
    if {$try >= [llength $tried]} continue
    set lead [expr {$register_mean - [clock_arrival [get_pins "[$macro getName]/clk"] func_slow]}]
    set error [expr {$lead - $sram_clock_lead}]
    set score [expr {$error < 0 ? -2.0 * $error : ($error > $sram_lead_tolerance ? $error - $sram_lead_tolerance : 0.0)}]
    if {![dict exists $best $name] || $score < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $score [lindex $tried $try]]
    }
  }
}
foreach entry $sram_gates {
  lassign $entry gate macro
  set choice [lindex [dict get $best [$gate getName]] 1]
  hang_branch $gate $choice
  dict set tap [$gate getName] $choice
}
estimate_parasitics -placement

# Pad a branch that still leads by more than the tolerance with buffers ahead of its gate,
# as happens where the port's own net lies nearest.
foreach entry $sram_gates {
  lassign $entry gate macro
  set pin [get_pins "[$macro getName]/clk"]
  for {set pads 0} {$pads < 3} {incr pads} {
    set lead [expr {$register_mean - [clock_arrival $pin func_slow]}]
    if {$lead < $sram_clock_lead + $sram_lead_tolerance} break
    set clock_pin [get_pins "[$gate getName]/CLK"]
    insert_buffer -buffer_cell $sram_pad_buffer -load_pins $clock_pin -buffer_name sram_pad_buffer -net_name sram_pad_clock
    estimate_parasitics -placement
  }
}

# report the lead of each macro at both corners
set fast_mean [mean_register_arrival clk func_fast]
foreach entry $sram_gates {
  lassign $entry gate macro
  set pin [get_pins "[$macro getName]/clk"]
  set slow_lead [expr {$register_mean - [clock_arrival $pin func_slow]}]
  set fast_lead [expr {$fast_mean - [clock_arrival $pin func_fast]}]
  set net [lindex [dict get $tap [$gate getName]] 0]
  puts [format "cts: %-18s from %-20s lead %5.1f ps slow, %5.1f ps fast" [$macro getName] \
    [$net getName] $slow_lead $fast_lead]
}

# Delay the APB clock to the core clock's mean arrival with buffers at its port. The tester
# drives both clocks in one phase in the shift mode, where the crossings are timed as
# synchronous paths, and a core tree later than the APB tree would need hold buffers on
# every crossing bit.
set apb_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set apb_location [list [expr {[$apb_box xMin] / double($dbu)}] [expr {[$apb_box yMin] / double($dbu) - 2.0}]]
set delay_count 0
while 1 {
  set gap [expr {[mean_register_arrival clk func_slow] - [mean_register_arrival apb_pclk func_slow]}]
  if {$delay_count > 0} { set step [expr {($first_gap - $gap) / $delay_count}] }
  if {$gap <= 0 || ($delay_count > 0 && $gap < $step / 2) || $delay_count >= 16} break
  if {$delay_count == 0} { set first_gap $gap }
  insert_buffer -buffer_cell $apb_clock_delay_cell -net apb_pclk -location $apb_location \
    -buffer_name apb_clock_delay -net_name apb_clock_delay
  incr delay_count
  estimate_parasitics -placement
}
puts [format "cts: apb_pclk delayed by %d buffers, %.1f ps behind clk at the slow corner" $delay_count $gap]

# Time the design with the tree: propagated clocks, and port delays from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) func
free_scan_enable
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_scene func_slow
estimate_parasitics -placement

# legalise the new clock cells, then repair slew and load
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# repair setup, then hold at both corners and in both modes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_timing_summary $reports/5_cts
report_cts -out_file $reports/5_cts_tree.rpt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene > $reports/5_cts_latency_$scene.rpt
}

write_db $results/5_cts.odb
