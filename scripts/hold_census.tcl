# Hold buffer census

set usage {Usage: sta -no_splash -exit scripts/hold_census.tcl, once for each mode, with
  CLOSURE_TOP          top module
  CLOSURE_MODE         name of the mode
  CLOSURE_LIBS         Liberty of one corner, standard cells and SRAMs
  CLOSURE_NETLIST      routed netlist
  CLOSURE_SDC          constraints of the mode
  CLOSURE_OUT          report folder; this run writes hold_MODE/ in it
  CLOSURE_HOLD_CELLS   name pattern of the hold buffers, hold* unless set
  CLOSURE_HOLD_SAMPLE  buffers whose timed paths are listed by the timer, 100 unless set
For each hold buffer it lists the timing endpoints in its fan-out cone, the
kind of each (D, SI, SE, latch D, clock gate enable, SRAM input, output port,
scan port), the units at both ends of the paths through it, and the kinds that
the mode times for hold through it. It reads no parasitics, since whether a path
is timed does not depend on them. scripts/closure_classes.py tables the modes.}

proc say {text} { puts "hold_census: $text" }

proc fail {text} {
  puts "hold_census: FAIL, $text"
  exit 1
}

# Check the inputs
foreach name {CLOSURE_TOP CLOSURE_MODE CLOSURE_LIBS CLOSURE_NETLIST CLOSURE_SDC CLOSURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}
set mode $::env(CLOSURE_MODE)
set pattern hold*
if {[info exists ::env(CLOSURE_HOLD_CELLS)] && [string trim $::env(CLOSURE_HOLD_CELLS)] ne ""} {
  set pattern [string trim $::env(CLOSURE_HOLD_CELLS)]
}
set sample_size 100
if {[info exists ::env(CLOSURE_HOLD_SAMPLE)] && [string trim $::env(CLOSURE_HOLD_SAMPLE)] ne ""} {
  set sample_size [string trim $::env(CLOSURE_HOLD_SAMPLE)]
}
if {![string is integer -strict $sample_size] || $sample_size < 1} {
  fail "CLOSURE_HOLD_SAMPLE is $sample_size, not a count"
}
foreach file [concat $::env(CLOSURE_LIBS) $::env(CLOSURE_NETLIST) $::env(CLOSURE_SDC)] {
  if {![file isfile $file]} { fail "$file is missing" }
}
set out [file join $::env(CLOSURE_OUT) hold_$mode]
file mkdir $out
file delete $out/buffers.tsv $out/sample.tsv
say "mode $mode, netlist $::env(CLOSURE_NETLIST), hold buffers $pattern"

# The kit's clock gates have a conditional fall arc that disables their default arc once ENA
# or SE is constant. Read them without that condition, or no register behind a gate is
# clocked in shift mode and none of its paths is timed.
set libs {}
foreach lib $::env(CLOSURE_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      file mkdir $out/liberty
      set lib [file join $out/liberty [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  lappend libs $lib
}

# Read the design and the constraints of the mode
suppress_msg 1212
if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(CLOSURE_NETLIST)
  link_design $::env(CLOSURE_TOP)
} message]} { fail "the design cannot be read: $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(CLOSURE_SDC) } message]} { fail "$::env(CLOSURE_SDC) cannot be read: $message" }
say "constraints $::env(CLOSURE_SDC)"

# The unit of a path end: the top-level instance, a port, or an SRAM
set sram_pattern fakeram*
set scan_port_pattern scan_*
proc unit {pin} {
  if {[$pin is_top_level_port]} { return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]" }
  set instance [$pin instance]
  set name [get_full_name $instance]
  set first [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {[string match $::sram_pattern [get_property $instance ref_name]]} { append first " (SRAM)" }
  return $first
}

# The kind of a timing endpoint, from its cell and pin
set latches {}
foreach instance [all_registers -level_sensitive -cells] { dict set latches [get_full_name $instance] 1 }
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[string match $::scan_port_pattern [get_full_name $pin]] ? "scan port" : "output port"}]
  }
  set instance [$pin instance]
  if {[string match $::sram_pattern [get_property $instance ref_name]]} { return "SRAM input" }
  set port [get_property $pin lib_pin_name]
  if {$port eq "D" && [dict exists $::latches [get_full_name $instance]]} { return "latch D" }
  switch -- $port {
    D - SI - SE { return $port }
    ENA { return "clock gate enable" }
  }
  fail "[get_full_name $pin] is an endpoint of no known kind"
}

proc seconds_since {start} { format %.1f [expr {([clock milliseconds] - $start) / 1000.0}] }

proc names {objects} { lsort -unique [lmap object $objects { get_full_name $object }] }

# {endpoint ...} of the paths through a pin that the mode times for hold
proc timed_endpoints {pin limit} {
  set found {}
  foreach end [find_timing_paths -through $pin -path_delay min -group_path_count $limit -endpoint_path_count 1] {
    lappend found [get_property $end endpoint]
  }
  return $found
}

# Find the hold buffers
set buffers [lsort [names [get_cells -quiet $pattern]]]
if {![llength $buffers]} { fail "no instance is named $pattern" }
say "[llength $buffers] instances named $pattern"

# Time the design; a pin that no timed hold path passes has no hold slack.
set start_time [clock milliseconds]
report_checks -path_delay min -group_path_count 1 > /dev/null
say "timed in [seconds_since $start_time] s"

# Walk the fan-out and fan-in cone of each buffer
# The walk follows every arc, disabled or not, so that the cones are the same in both modes.
# Where the endpoints are of one kind, the slack at the output says whether the mode times
# them. Where they are of several, the timer lists the timed ones.
set start_time [clock milliseconds]
set rows {}
set census {}
set mixed 0
foreach name $buffers {
  set instance [get_cells $name]
  set cell [get_lib_cells -of_objects $instance]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    fail "$name is a [get_property $instance ref_name], neither a buffer nor an inverter"
  }
  set input [get_pins -of_objects $instance -filter "direction == input"]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} { fail "$name has no single input and output" }
  set net [get_nets -quiet -of_objects $output]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {!$loads} { fail "$name drives nothing" }

  set endpoints [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
  if {![llength $endpoints]} { fail "$name reaches no timing endpoint" }
  set starts [get_fanin -to $input -startpoints_only -flat -trace_arcs all]
  set kinds [lsort -unique [lmap endpoint $endpoints { kind $endpoint }]]
  set slack [get_property $output slack_min]
  set timed [expr {$slack ne "INF" && abs($slack) < 1e29}]

  if {[llength $kinds] == 1} {
    set timed_kinds [expr {$timed ? $kinds : {}}]
  } else {
    incr mixed
    set found [timed_endpoints $output [llength $endpoints]]
    if {([llength $found] > 0) != $timed} {
      fail "$name: the timer lists [llength $found] timed endpoints, but the slack is $slack"
    }
    set outside [lmap endpoint [names $found] { if {$endpoint in [names $endpoints]} continue; set endpoint }]
    if {[llength $outside]} { fail "$name: timed paths end at [lrange $outside 0 2] outside its fan-out" }
    set timed_kinds [lsort -unique [lmap endpoint $found { kind $endpoint }]]
  }
  set start_units [lsort -unique [lmap start $starts { unit $start }]]
  set end_units [lsort -unique [lmap endpoint $endpoints { unit $endpoint }]]
  dict set census $name [list $endpoints $kinds $timed_kinds]
  lappend rows [list $mode $name [get_property $instance ref_name] [llength $endpoints] [join $kinds ", "] \
    [join $timed_kinds ", "] [join $start_units ", "] [join $end_units ", "] [lindex [names $endpoints] 0]]
}
say "[llength $buffers] cones walked in [seconds_since $start_time] s, $mixed with endpoints of several kinds"

# Confirm the census of every n-th buffer by the timed paths through it
set start_time [clock milliseconds]
set step [expr {max(1, [llength $buffers] / $sample_size)}]
set sample [open $out/sample.tsv w]
puts $sample [join {mode buffer timed_endpoints timed_kinds} \t]
set checked 0
for {set index 0} {$index < [llength $buffers] && $checked < $sample_size} {incr index $step} {
  set name [lindex $buffers $index]
  lassign [dict get $census $name] endpoints kinds timed_kinds
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set found [timed_endpoints $output [llength $endpoints]]
  set outside [lmap endpoint [names $found] { if {$endpoint in [names $endpoints]} continue; set endpoint }]
  if {[llength $outside]} { fail "$name: timed paths end at [lrange $outside 0 2] outside its fan-out" }
  set found_kinds [lsort -unique [lmap endpoint $found { kind $endpoint }]]
  if {$found_kinds ne $timed_kinds} {
    fail "$name: the timer times paths to '[join $found_kinds {, }]', the census says '[join $timed_kinds {, }]'"
  }
  puts $sample [join [list $mode $name [llength $found] [join $found_kinds ", "]] \t]
  incr checked
}
close $sample
say "$checked buffers, one in $step, confirmed by their timed paths in [seconds_since $start_time] s"

# Write the census
set table [open $out/buffers.tsv w]
puts $table [join {mode buffer cell endpoints endpoint_kinds timed_kinds start_units end_units first_endpoint} \t]
foreach row $rows { puts $table [join $row \t] }
close $table
set counts {}
foreach row $rows {
  set timed_kinds [lindex $row 5]
  dict incr counts [expr {$timed_kinds eq "" ? "no timed path" : $timed_kinds}]
}
dict for {kinds count} $counts { say "$count buffers timed for hold to: $kinds" }
say "census in $out/buffers.tsv"
