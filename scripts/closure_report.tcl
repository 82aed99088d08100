# Worst paths of the routed block

set usage {Usage: sta -no_splash -exit scripts/closure_report.tcl, once for each corner and mode, with
  CLOSURE_TOP                top module
  CLOSURE_CORNER, CLOSURE_MODE   names for the report
  CLOSURE_LIBS               Liberty of the corner, standard cells and SRAMs
  CLOSURE_NETLIST            routed netlist
  CLOSURE_SPEF               parasitics of the corner
  CLOSURE_SDC                constraints of the mode
  CLOSURE_OUT                report folder; this run writes MODE_CORNER/ in it
  CLOSURE_PATHS              paths for each check, 10 unless set
  CLOSURE_SETUP_BELOW        setup slack in ps under which every endpoint is listed, 25 unless set
  CLOSURE_HOLD_BELOW         hold slack in ps under which every endpoint is listed, 14 unless set
It writes the worst setup and hold paths, one for each endpoint, with the unit
at each end, every endpoint whose slack is under the threshold of its check,
the clock arrival at each SRAM against the mean of the clk registers, the
slack of every clock gate's enable, and the count of buffers that repair added. scripts/closure_classes.py groups the runs
into tables.}

proc say {text} { puts "closure_report: $text" }

proc fail {text} {
  puts "closure_report: FAIL, $text"
  exit 1
}

# Check the inputs
foreach name {CLOSURE_TOP CLOSURE_CORNER CLOSURE_MODE CLOSURE_LIBS CLOSURE_NETLIST CLOSURE_SPEF CLOSURE_SDC CLOSURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}
set corner $::env(CLOSURE_CORNER)
set mode $::env(CLOSURE_MODE)
set spef $::env(CLOSURE_SPEF)
set path_count [expr {[info exists ::env(CLOSURE_PATHS)] ? $::env(CLOSURE_PATHS) : 10}]
if {![string is integer -strict $path_count] || $path_count < 1} { fail "CLOSURE_PATHS is $path_count, not a count" }
set below {}
foreach {check name default} {setup CLOSURE_SETUP_BELOW 25 hold CLOSURE_HOLD_BELOW 14} {
  set value $default
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { set value [string trim $::env($name)] }
  if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)$} $value]} { fail "$name is '$value', not a slack in ps" }
  dict set below $check $value
}
foreach file [concat $::env(CLOSURE_LIBS) $::env(CLOSURE_NETLIST) $spef $::env(CLOSURE_SDC)] {
  if {![file isfile $file]} { fail "$file is missing" }
}
set out [file join $::env(CLOSURE_OUT) ${mode}_$corner]
file mkdir $out
say "mode $mode, corner $corner, netlist $::env(CLOSURE_NETLIST), parasitics $spef"

# The kit's clock gates have a conditional fall arc that disables their default arc once ENA
# or SE is constant. Read them without that condition, or the always-enabled SRAM gates, and
# every gate in shift mode, pass no rising edge to their registers.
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

# Read the design
# The kit's Liberty has timing groups on output pins, which the timer reports and skips.
suppress_msg 1212
if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(CLOSURE_NETLIST)
  link_design $::env(CLOSURE_TOP)
} message]} { fail "the design cannot be read: $message" }

# Read the parasitics
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "" && $divider ne "/"} { sta::set_path_divider $divider }
if {[catch { read_spef $spef } message]} { fail "$spef cannot be read: $message" }
sta::set_path_divider /

# Fail on a driver with loads that the parasitics leave out
# Unused carry and SRAM outputs drive no load and have no net in the SPEF.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "the annotation report names $name, which is not in the netlist"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics in $spef, such as [lrange $missing 0 4]"
}
say "parasitics annotate every loaded driver, $unloaded unloaded drivers left out"

# Read the constraints of the mode
set ::clock_tree_built 1
if {[catch { read_sdc $::env(CLOSURE_SDC) } message]} { fail "$::env(CLOSURE_SDC) cannot be read: $message" }
if {[llength [get_clocks -quiet clk]] != 1} { fail "$::env(CLOSURE_SDC) defines no clock clk" }
say "constraints $::env(CLOSURE_SDC)"

# The unit of a path end: the top-level instance, a port, or an SRAM
set sram_pattern fakeram*
proc unit {pin} {
  if {[$pin is_top_level_port]} { return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]" }
  set instance [$pin instance]
  set name [get_full_name $instance]
  set first [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {[string match $::sram_pattern [get_property $instance ref_name]]} { append first " (SRAM)" }
  return $first
}

# {startpoint endpoint start_unit end_unit start_clock end_clock} of a path end
proc path_fields {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set clocks [lmap side {startpoint_clock endpoint_clock} {
    set clock [get_property $end $side]
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
  }]
  return [list [get_full_name $start] [get_full_name $finish] [unit $start] [unit $finish] {*}$clocks]
}

# Time the design
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]

# List every endpoint under the threshold of its check
# The group count is the number of endpoints, so that no path group is cut short.
set endpoint_total [sta::endpoint_count]
set below_count {}
foreach {check delay} {setup max hold min} {
  set threshold [dict get $below $check]
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $threshold -group_path_count $endpoint_total \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= $threshold} continue
    set fields [path_fields $end]
    set endpoint [lindex $fields 1]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack {*}$fields]
    }
  }
  set table [open $out/endpoints_$check.tsv w]
  puts $table "mode\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint\tstart_unit\tend_unit\tstart_clock\tend_clock"
  foreach entry [lsort -real -index 0 [dict values $worst]] {
    puts $table [join [list $mode $corner $check {*}$entry] \t]
  }
  close $table
  dict set below_count $check [dict size $worst]
  say "[dict size $worst] of $endpoint_total endpoints under $threshold ps of $check slack"
}

# Write the summary
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps setup_below_ps setup_endpoints_below
  hold_below_ps hold_endpoints_below} \t]
puts $summary [join [list $mode $corner $worst_setup [total_negative_slack -max] $worst_hold [total_negative_slack -min] \
  [dict get $below setup] [dict get $below_count setup] [dict get $below hold] [dict get $below_count hold]] \t]
close $summary
say "worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"

# Report the worst paths, each endpoint once
set table [open $out/paths.tsv w]
puts $table "mode\tcorner\tcheck\trank\tslack_ps\tstartpoint\tendpoint\tstart_unit\tend_unit\tstart_clock\tend_clock"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  if {![llength $ranked]} { fail "no $check path is constrained in mode $mode" }
  set rank 0
  set endpoints {}
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    lassign $entry slack end
    set finish [get_property $end endpoint]
    puts $table [join [list $mode $corner $check [incr rank] $slack {*}[path_fields $end]] \t]
    lappend endpoints [expr {[$finish is_top_level_port] ? [get_ports [get_full_name $finish]] : [get_pins [get_full_name $finish]]}]
  }

  # Path objects end with the next report, so the full paths are written after the table.
  file delete $out/${check}_paths.rpt
  foreach endpoint $endpoints {
    report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -fields {slew cap fanout input_pin net} \
      -digits 1 >> $out/${check}_paths.rpt
  }
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -format end > $out/${check}_end.rpt
  say "[llength $ranked] $check paths ranked, worst [format %.1f [lindex $ranked 0 0]] ps"
}
close $table

# {min max}: arrival of the clk rising edge at a clock pin, early and late
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} continue
      set time [$path arrival]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
    }
    $paths finish
  }
  return $found
}

# Compare the SRAM clock pins with the mean of the clk registers
# Clock gates are sinks of their own registers' branches and are left out of the mean.
# Each SRAM also gets the worst slack of the paths that it launches (read) and captures (write).
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate || [string match $sram_pattern [get_property [$pin instance] ref_name]]} continue
  set times [arrivals $pin]
  if {[dict exists $times max]} { lappend registers [list [dict get $times min] [dict get $times max]] }
}
set srams {}
foreach instance [get_cells -quiet -filter "ref_name =~ $sram_pattern" *] {
  foreach pin [get_pins -quiet -of_objects $instance -filter "is_register_clock"] {
    set times [arrivals $pin]
    if {![dict exists $times max]} { fail "clk reaches no clock pin of [get_full_name $instance] in mode $mode" }
    set inputs [lmap input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      if {[get_property $input is_register_clock]} continue
      set input
    }]
    set slacks {}
    foreach {delay side} {max -from max -to min -from min -to} {
      set objects [expr {$side eq "-from" ? $pin : $inputs}]
      set worst none
      foreach end [find_timing_paths -path_delay $delay $side $objects -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      lappend slacks $worst
    }
    lappend srams [list [get_full_name $pin] [dict get $times min] [dict get $times max] {*}$slacks]
  }
}
if {![llength $registers]} { fail "clk reaches no register in mode $mode" }
if {![llength $srams]} { fail "clk reaches no SRAM clock pin in mode $mode" }
set early [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
set late [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 1 }]] / [llength $registers]}]
set clock_table [open $out/sram_clock.tsv w]
puts $clock_table [join {mode corner clock_pin early_ps late_ps register_early_ps register_late_ps registers
  read_setup_ps write_setup_ps read_hold_ps write_hold_ps} \t]
foreach entry [lsort -index 0 $srams] {
  lassign $entry name min max read_setup write_setup read_hold write_hold
  puts $clock_table [join [list $mode $corner $name [sta::time_sta_ui $min] [sta::time_sta_ui $max] \
    [sta::time_sta_ui $early] [sta::time_sta_ui $late] [llength $registers] $read_setup $write_setup $read_hold $write_hold] \t]
}
close $clock_table
say "[llength $srams] SRAM clock pins against the mean late arrival of [llength $registers] clk registers, [format %.1f [sta::time_sta_ui $late]] ps"

# Time the enable of every register group's clock gate
# The gate's clock pin sits earlier in the tree than the registers that launch its enable,
# so these paths have less time than register to register. The SRAM gates' enables come
# from their wrappers and are listed too.
set gate_table [open $out/gate_enables.tsv w]
puts $gate_table [join {mode corner gate setup_ps hold_ps startpoint gate_clock_late_ps register_late_ps} \t]
set gate_count 0
foreach instance [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -quiet [get_full_name $instance]/ENA]
  set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
  if {$enable eq "" || $clock_pin eq ""} { fail "clock gate [get_full_name $instance] has no ENA or CLK pin" }
  set fields {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -to $enable -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend fields none
      if {$delay eq "max"} { set start none }
      continue
    }
    lappend fields [get_property [lindex $ends 0] slack]
    if {$delay eq "max"} { set start [get_full_name [get_property [lindex $ends 0] startpoint]] }
  }
  set times [arrivals $clock_pin]
  set gate_late [expr {[dict exists $times max] ? [sta::time_sta_ui [dict get $times max]] : "none"}]
  puts $gate_table [join [list $mode $corner [get_full_name $instance] {*}$fields $start $gate_late [sta::time_sta_ui $late]] \t]
  incr gate_count
}
close $gate_table
if {!$gate_count} { fail "no clock gate found in mode $mode" }
say "$gate_count clock gate enables timed"

# Count the buffers that repair added, by the prefix of their names
set repair_table [open $out/repair_cells.tsv w]
puts $repair_table "prefix\tinstances\tbuffers\tinverters"
foreach prefix {hold rebuffer split wire load_slew} {
  set instances [get_cells -quiet ${prefix}*]
  set buffers 0
  set inverters 0
  foreach instance $instances {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    if {[$cell is_buffer]} { incr buffers }
    if {[$cell is_inverter]} { incr inverters }
  }
  puts $repair_table [join [list $prefix [llength $instances] $buffers $inverters] \t]
  say "[llength $instances] instances named $prefix*, $buffers buffers and $inverters inverters"
}
close $repair_table
say "reports in $out"
