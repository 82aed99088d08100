# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]

read_fast_libraries
read_db $results/4_place.odb
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_leads [read_sram_leads [file join [file dirname [info script]] $sram_lead_file]]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split the sum loads of the lanes' full adders
# The kit's only full adder drives its sum output weakly, so where a sum has several loads the
# one with the least slack stays on the adder and the others move behind a buffer. The adders
# lie in the fan-in of the carry-save rows at E4 and of the hit bit at E5.
estimate_parasitics -placement
set square_registers [get_cells {g_lane*.u_lane.square_sum_e4* g_lane*.u_lane.square_carry_e4* g_lane*.u_lane.hit*}]
set square_inputs [lmap pin [get_pins -of_objects $square_registers -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set pin
}]
set split_count 0
foreach cell [get_fanin -to $square_inputs -only_cells] {
  if {[catch { get_property $cell ref_name } master] || ![string match FAx1* $master]} continue
  set sum [lindex [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] ne "SN"} continue
    set pin
  }] 0]
  set loads [get_pins -of_objects [get_nets -of_objects $sum] -filter "direction == input"]
  if {[llength $loads] < 2} continue
  set loads [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack_max] < [get_property $b slack_max] ? -1 : 1}
  }}} $loads]
  insert_buffer -buffer_cell $adder_split_buffer -load_pins [lrange $loads 1 end] \
    -buffer_name adder_split_buffer -net_name adder_split
  incr split_count
}
foreach cell [get_cells adder_split_buffer*] { set_dont_touch $cell }
puts "cts: $split_count full adder sums split in [llength $square_registers] lane registers' fan-in"
if {$split_count == 0} { error "cts: no lane full adder found to split" }

# Take the SRAM clock gates off the clock before the tree is built, because the builder would
# balance the macros against the registers, and they must be clocked ahead of them. Each gate
# drives its macro's 25 fF clock pin alone, which needs a stronger gate than the wrapper's.
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
dict for {macro lead} $sram_leads {
  set gate [sram_gate $macro]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
}
puts "cts: [dict size $sram_leads] SRAM clock gates taken off clk"

# Move each SRAM clock gate to the row point nearest its macro's clock pin. Some pins face
# channels too narrow for rows, where legalising alone can leave the gate 80 um away.
set rows [lmap row [$block getRows] { $row getBBox }]
dict for {macro lead} $sram_leads {
  set gate [sram_gate $macro]
  set pin_box [[[$block findInst $macro] findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set best {}
  foreach box $rows {
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set y [$box yMin]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
  }
  lassign $best distance x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s clock gate %.1f um from its pin" $macro [expr {$distance / double($dbu)}]]
}
detailed_placement

# build the tree
set tree_options {}
if {[info exists ::env(FLOW_CTS_OPTIONS)]} { set tree_options $::env(FLOW_CTS_OPTIONS) }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# The port net must drive the tree's root alone, and the builder places the root at the pin.
set port_net [[$block findBTerm clk] getNet]
set port_loads [llength [$port_net getITerms]]
if {$port_loads != 1} { error "cts: the clk port net drives $port_loads loads" }
set root [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
puts "cts: [$root getName] ([[$root getMaster] getName]) at [centre $root] is the root"

# The point of a net's pin box nearest to a place, where a branch can tap it with a short stub
proc tap_point {net x y} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
}

# Feed the SRAM branches from two trunk buffers on the root's net, one for the macros in the
# north half of the die and one for those in the south half. Each taps the root's net where it
# passes nearest its group, so the register tree carries no branch and no net takes all ten.
estimate_parasitics -placement
puts [format "cts: register mean arrival %.1f ps at the slow corner before the SRAM branches" \
  [mean_register_arrival clk func_slow late]]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set groups {north {} south {}}
dict for {macro lead} $sram_leads {
  lassign [centre [$block findInst $macro]] x y
  dict lappend groups [expr {$y > $die_middle ? "north" : "south"}] $macro
}
set trunk_master [[ord::get_db] findMaster $sram_trunk_buffer]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {group macros} $groups {
  if {![llength $macros]} continue
  set xs {}
  set ys {}
  foreach macro $macros {
    lassign [centre [sram_gate $macro]] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [tap_point $root_net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] trunk_x trunk_y
  set trunk [odb::dbInst_create $block $trunk_master "sram_trunk_buffer_$group"]
  set trunk_net [odb::dbNet_create $block "sram_trunk_$group"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED

  # hang each gate behind a buffer of its own beside the trunk buffer
  foreach macro $macros {
    set gate [sram_gate $macro]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$macro"]
    set branch_net [odb::dbNet_create $block "sram_clock_$macro"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $branch_net
    [$gate findITerm CLK] connect $branch_net
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
  }
  puts "cts: $group SRAM trunk at [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}] feeds [join $macros {, }]"
}
foreach cell [get_cells sram_trunk_buffer_*] { set_dont_touch $cell }

# Split a long branch with a repeater halfway, so that its wire keeps to the clock slew limit.
dict for {macro lead} $sram_leads {
  set gate [sram_gate $macro]
  set buffer [$block findInst "sram_clock_buffer_$macro"]
  lassign [centre $gate] x y
  lassign [centre $buffer] buffer_x buffer_y
  if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) < $sram_repeat_distance} continue
  set middle [list [expr {($x + $buffer_x) / 2.0 / $dbu}] [expr {($y + $buffer_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$gate getName]/CLK] -location $middle \
    -buffer_name sram_repeater -net_name sram_repeat_clock
  puts "cts: $macro branch repeated at $middle"
}
foreach cell [get_cells sram_clock_buffer_*] { set_dont_touch $cell }
foreach cell [get_cells -quiet sram_repeater*] { set_dont_touch $cell }
dict for {macro lead} $sram_leads { set_dont_touch [get_cells [[sram_gate $macro] getName]] }

# Set each lead on placement parasitics first. The routing step sets them again on the global
# routes, since placement misses much of the tree's wire.
detailed_placement
trim_sram_leads $sram_leads {estimate_parasitics -placement} 4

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
foreach cell [get_cells -quiet apb_clock_delay*] { set_dont_touch $cell }
puts [format "cts: apb_pclk delayed by %d buffers, %.1f ps behind clk at the slow corner" $delay_count $gap]

# Time the design with the tree: propagated clocks, and port delays from the registers' mean arrival
set ::clock_tree_built 1
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement

# legalise the new clock cells
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock arrival before hold repair, since a scan input fed from a flop
# clocked later than its own gains that skew as hold.
source [file join [file dirname [info script]] scan_order.tcl]

# repair slew and load, the new scan wires too
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, give the slack beyond the margin back as power and leakage, then repair hold at
# both corners and in both modes.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
recover_leakage 5_cts $setup_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
trim_sram_leads $sram_leads {estimate_parasitics -placement} 0
report_timing_summary $reports/5_cts
report_cts -out_file $reports/5_cts_tree.rpt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene > $reports/5_cts_latency_$scene.rpt
}

report_row_fill "clock tree"
write_db $results/5_cts.odb
