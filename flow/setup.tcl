# Design setup

source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $threads

# read Liberty
foreach lib $slow_libs { read_liberty $lib }

# Read constraints and fail on any pattern that matches nothing, since such a line constrains less than it says.
proc read_constraints {sdc} {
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
  set failed [catch { read_sdc $sdc } message]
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
