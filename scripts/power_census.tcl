# Power by instance for the census

set usage {Usage: sta -no_splash -exit scripts/power_census.tcl, once for each activity, with
  CENSUS_TOP          top module
  CENSUS_LIBS         Liberty of the power corner, standard cells and SRAMs
  CENSUS_SRAMS        SRAM cell names
  CENSUS_NETLIST      routed netlist
  CENSUS_SPEF         parasitics of the power corner
  CENSUS_DRIVER       cell that drives every input port
  CENSUS_LOAD_FF      load on every output port
  CENSUS_ACTIVITY     pin activities: sign-off's activity.tcl, or a SAIF of cell pins
  CENSUS_SCOPE        SAIF scope of the top instance, for a SAIF
  CENSUS_OUT          folder for this run's tables
  CENSUS_PINS         1 to write the pins of every instance too
It writes instances.tsv (power of every instance with the activity as given)
and registers.tsv (each register's power again with every pin but its clock
held still). scripts/power_census.py builds the census from them.}

proc say {text} { puts "power_census: $text" }

proc fail {text} {
  puts "power_census: FAIL, $text"
  exit 1
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

proc seconds_since {start} { format %.0f [expr {([clock milliseconds] - $start) / 1000.0}] }

# Check the inputs
foreach name {CENSUS_TOP CENSUS_LIBS CENSUS_SRAMS CENSUS_NETLIST CENSUS_SPEF CENSUS_DRIVER CENSUS_LOAD_FF CENSUS_ACTIVITY CENSUS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}
set activity $::env(CENSUS_ACTIVITY)
foreach file [concat $::env(CENSUS_LIBS) $::env(CENSUS_NETLIST) $::env(CENSUS_SPEF) $activity] {
  if {![file isfile $file]} { fail "$file is missing" }
}
set out $::env(CENSUS_OUT)
file mkdir $out
file delete $out/instances.tsv $out/registers.tsv $out/pins.tsv
set start_time [clock milliseconds]

# Copy the SRAM views with the read arcs made combinational
# The timer drops the activity annotated on an output that a clock edge drives in a cell
# without a flop or latch model, so the SRAM read data would switch nothing. Sign-off's
# power run reads its SRAM views in the same way.
set libs {}
foreach lib $::env(CENSUS_LIBS) {
  set name [file rootname [file tail $lib]]
  if {$name in $::env(CENSUS_SRAMS)} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text]} {
      fail "$lib has no rising edge arc"
    }
    file mkdir $out/liberty
    set lib [file join $out/liberty [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend libs $lib
}

# Read the design and its parasitics
suppress_msg 1212
if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(CENSUS_NETLIST)
  link_design $::env(CENSUS_TOP)
} message]} { fail "the design cannot be read: $message" }
set divider [lindex [exec grep -m1 DIVIDER $::env(CENSUS_SPEF)] 1]
sta::set_path_divider $divider
if {[catch { read_spef $::env(CENSUS_SPEF) } message]} { fail "$::env(CENSUS_SPEF) cannot be read: $message" }
sta::set_path_divider /
say "design read in [seconds_since $start_time] s: $::env(CENSUS_NETLIST), $::env(CENSUS_SPEF)"

# Drive and load the ports as the port limits say
set_driving_cell -lib_cell $::env(CENSUS_DRIVER) -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_cmd_units -capacitance fF
set_load $::env(CENSUS_LOAD_FF) [all_outputs]

# Annotate the activity
# No clock is defined, so every pin keeps the simulated toggle rate, gated clocks included.
if {[file extension $activity] eq ".saif"} {
  if {![info exists ::env(CENSUS_SCOPE)]} { fail "CENSUS_SCOPE is not set for the SAIF $activity" }
  if {[catch { read_saif -scope $::env(CENSUS_SCOPE) $activity } message]} { fail "$activity cannot be read: $message" }
} else {
  set stream [open $activity]
  set given {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set given [string map {\\ {}} $name] [list $rate $duty]
    }
  }
  close $stream
  if {![dict size $given]} { fail "$activity holds no pin activity" }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {/ .} [plain $pin]]
    if {[dict exists $given $name]} { sta::set_power_pin_activity $pin {*}[dict get $given $name] }
  }
  foreach port [get_ports *] {
    set name [plain $port]
    if {[dict exists $given $name]} { sta::set_power_input_port_activity $port {*}[dict get $given $name] }
  }
}

# Count the annotated pins
set pins 0
set annotated 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    incr annotated [expr {[lindex [get_property $pin activity] 2] in {user saif vcd}}]
  }
}
if {!$pins} { fail "no connected pin" }
say [format "activity of %d of %d connected pins (%.2f%%) from %s" $annotated $pins [expr {100.0 * $annotated / $pins}] $activity]

# Sort the instances
# A register has a pin that clocks a flop or latch; a clock gate has a clock input and is
# neither a register nor an SRAM.
proc cell_kind {cell} {
  if {[get_property $cell name] in $::env(CENSUS_SRAMS)} { return sram }
  set clock_pin 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_register_clock]} { return register }
    if {[get_property $port is_clock] && [get_property $port direction] eq "input"} { set clock_pin 1 }
  }
  if {$clock_pin} { return "clock gate" }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return logic
}

proc kind {instance} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} { return physical }
  set name [get_property $cell name]
  if {![dict exists $::kinds $name]} { dict set ::kinds $name [cell_kind $cell] }
  return [dict get $::kinds $name]
}
set kinds {}

# Write the pins of every instance
if {[info exists ::env(CENSUS_PINS)] && $::env(CENSUS_PINS) eq "1"} {
  set stream [open $out/pins.tsv w]
  puts $stream [join {instance cell kind pin direction clock net} \t]
  foreach port [get_ports *] {
    puts $stream [join [list "" "" port [plain $port] [get_property $port direction] 0 [plain $port]] \t]
  }
  foreach instance [sta::network_leaf_instances] {
    set kind [kind $instance]
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -quiet -of_objects $instance] {
      set direction [get_property $pin direction]
      if {[$pin is_pwr_gnd] || $direction eq "internal"} continue
      set port [$pin liberty_port]
      set clock [expr {$port ne "NULL" && [get_property $port is_clock]}]
      set net [$pin net]
      puts $stream [join [list [plain $instance] $cell $kind [get_property $pin lib_pin_name] $direction \
        $clock [expr {$net eq "NULL" ? "" : [plain $net]}]] \t]
    }
  }
  close $stream
  say "pins in $out/pins.tsv"
}

# Write the power of every instance
set start_time [clock milliseconds]
set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
puts $stream [join {instance cell internal_w switching_w leakage_w total_w} \t]
set registers {}
set total 0.0
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance $scene]
  puts $stream [join [list [plain $instance] [get_property $instance ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {[kind $instance] eq "register"} { lappend registers $instance }
}
close $stream
say [format "%.6f mW in %d instances, %d of them registers, in %s s" [expr {$total * 1e3}] \
  [llength [sta::network_leaf_instances]] [llength $registers] [seconds_since $start_time]]

# Hold every register pin but the clock still
# Each pin keeps its duty, so that state-dependent power stays as it was.
set start_time [clock milliseconds]
set still {}
foreach instance $registers {
  set clock_rate 0.0
  set output_rate 0.0
  set data_rate 0.0
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] rate duty
    if {[get_property [$pin liberty_port] is_register_clock]} {
      set clock_rate $rate
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set output_rate [expr {max($output_rate, $rate)}]
    } else {
      set data_rate [expr {max($data_rate, $rate)}]
    }
    lappend still $pin $duty
  }
  dict set rates $instance [list $clock_rate $data_rate $output_rate]
}
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0.0 $duty }
set stream [open $out/registers.tsv w]
puts $stream [join {instance cell clock_rate data_rate output_rate internal_w switching_w leakage_w total_w} \t]
foreach instance $registers {
  set power [sta::instance_power $instance $scene]
  puts $stream [join [list [plain $instance] [get_property $instance ref_name] {*}[dict get $rates $instance] {*}$power] \t]
}
close $stream
say "[llength $registers] registers with their clock pins alone toggling, in [seconds_since $start_time] s"
say "tables in $out"
