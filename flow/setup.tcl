# Design setup

source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $threads

# read Liberty, of the slow corner unless the stage names its own
set flow_libs $slow_libs
if {[info exists ::env(FLOW_LIBS)]} { set flow_libs $::env(FLOW_LIBS) }
foreach lib $flow_libs { read_liberty $lib }

# Read constraints and fail on any pattern that matches nothing, since such a line constrains less than it says.
proc read_constraints {sdc {mode ""}} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[::sdc_QUERY -quiet {*}$options $pattern] eq ""} { lappend ::unmatched "QUERY $pattern" }
        }
      }
      ::sdc_QUERY {*}$args
    }]
  }
  set failed [catch { read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc } message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} { error $message }
  if {[llength $::unmatched]} {
    foreach line $::unmatched { puts "unmatched in $sdc: $line" }
    error "[llength $::unmatched] patterns in $sdc match nothing"
  }
}

# Time both modes at the slow and the fast corner, once the clock tree stands. The fast
# Liberty must be read before the database.
proc read_scenes {func_sdc shift_sdc} {
  # Make the scenes first, so that the port delays find their reference pins at both corners.
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }

  read_constraints $func_sdc func
  free_scan_enable
  read_constraints $shift_sdc shift
  set_scene func_slow
}

# Leave scan enable free in the functional mode, so that its repairs also hold the shift paths.
# Its own paths are not timed there, because sign-off holds it at 0 in that mode and times it
# in the shift mode alone, at 50% of the 10 ns period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The clock arrival at a pin in a scene, midway between early and late, in ps
proc clock_arrival {pin scene {edge rise}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+)} $line -> clock sign early late] && $sign eq $mark && $early ne "---"} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# The mean clock arrival at the registers of a clock in a scene, macros and clock gates left out
proc mean_register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "no register of $clock has a clock arrival in $scene" }
  return [expr {$total / $count}]
}

proc read_fast_libraries {} {
  foreach lib $::fast_libs {
    if {$lib ni $::slow_libs} { read_liberty $lib }
  }
}

# Fail on endpoints that no constraint reaches.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  if {[file size $report] > 0} {
    puts [exec head -20 $report]
    error "constraints leave timing checks open, see $report"
  }
}

# Fail on a supply pin left off its net and on a rail in pieces.
proc check_supplies {report} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "supply pins on no net: [lrange $open 0 9]"
    error "[llength $open] supply pins are on no net"
  }
  foreach net {VDD VSS} { check_power_grid -net $net -error_file $report.$net }
}

# Report setup and hold by scene, with the worst paths
proc report_timing_summary {stem} {
  set summary [open $stem.summary w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $summary [format "%-11s %-5s worst slack %s" $scene $label $slack]
    }
  }
  close $summary
  puts [string trim [exec cat $stem.summary]]
  report_tns > $stem.tns
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $stem.hold.rpt
  report_design_area > $stem.area
  puts [string trim [exec cat $stem.tns $stem.area]]
}

# The worst slack over every scene, in ps
proc worst_slack_of {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return 1e9 }
  get_property $path slack
}

# The markers in a report of the router's, which is empty or absent where there are none
proc count_markers {report} {
  if {![file exists $report] || [file size $report] == 0} { return 0 }
  set count [llength [regexp -all -inline {violation type} [exec cat $report]]]
  if {$count == 0} { error "$report is not empty but lists no violation" }
  return $count
}
