# Clock tree report

set usage {Usage: openroad -no_splash -exit scripts/clock_report.tcl, once for each corner and mode, with
  CLOCK_CORNER, CLOCK_MODE   names for the report
  CLOCK_DEF                  placed or routed layout
  CLOCK_LEFS, CLOCK_LIBS     technology, cell and macro LEFs; Liberty of the corner
  CLOCK_SDC                  constraints of the mode
  CLOCK_TREE_BUILT           1 for a routed layout with its clock tree
  CLOCK_SPEF                 extracted parasitics of the corner, optional
  CLOCK_RCX                  extraction rules, for a routed layout without CLOCK_SPEF
  CLOCK_RC                   wire settings, for a placed layout, whose parasitics are estimated
  CLOCK_REPORT               report file
  CLOCK_SRAM_LEADS           target lead of each SRAM, a CSV with the header instance,lead_ps, optional
  CLOCK_LEAD_TOLERANCE       largest allowed lead error in ps, optional, needs CLOCK_SRAM_LEADS
  CLOCK_PINS                 table of every clock tree pin to write, a .csv file, optional
It reports the insertion delay and skew of each clock. Where the SDC sets
set_max_transition -clock_path, it reads the slew at every pin of the clock tree
and fails where one is over. It reports the loads, capacitance and slew of each
clock port net, and the lead of each SRAM clock pin ahead of the mean of its
clock's registers. Where CLOCK_LEAD_TOLERANCE is set, it fails on a lead that
misses its target by more than that. Where CLOCK_PINS is set, it writes one row for each
clock tree pin and each clock that reaches it, sorted by pin and clock, with the late
arrival of the rising and falling transition at the pin after the clock edge that
launches it, and the late rising and falling slew, in ps. A pin without all four
figures fails the run and leaves no table. It also fails on a missing or unreadable input.
'make clock-report' runs the six corners and modes, and 'make clock-report-bad-input'
runs it with tests/cases/clock_report_bad, whose limit no clock tree meets, where it must fail.
'make clock-report-lead-bad-input' runs it with tests/cases/clock_report_bad_lead, whose
targets are 60 ps off, where it must fail.}

proc say {text} { puts "clock_report: $text" }

proc fail {text} {
  puts "clock_report: FAIL, $text"
  exit 1
}

proc usage_fail {text} {
  puts $::usage
  fail $text
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc is_number {text} { regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)$} $text }

# inputs
foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_DEF CLOCK_LEFS CLOCK_LIBS CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { usage_fail "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
foreach file [concat $::env(CLOCK_DEF) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_SDC) $spef] {
  if {![file isfile $file]} { fail "$file is missing" }
}
say "corner $corner, mode $mode, layout $::env(CLOCK_DEF)"

# SRAM lead targets and tolerance
set lead_file ""
set lead_tolerance ""
if {[info exists ::env(CLOCK_SRAM_LEADS)]} { set lead_file [string trim $::env(CLOCK_SRAM_LEADS)] }
if {[info exists ::env(CLOCK_LEAD_TOLERANCE)]} { set lead_tolerance [string trim $::env(CLOCK_LEAD_TOLERANCE)] }
if {$lead_tolerance ne "" && (![is_number $lead_tolerance] || $lead_tolerance < 0)} {
  fail "CLOCK_LEAD_TOLERANCE is '$lead_tolerance', not a tolerance in ps"
}
if {$lead_tolerance ne "" && $lead_file eq ""} { fail "CLOCK_LEAD_TOLERANCE is set, but CLOCK_SRAM_LEADS names no targets" }
set lead_targets {}
if {$lead_file ne ""} {
  if {![file isfile $lead_file]} { fail "$lead_file is missing" }
  set stream [open $lead_file]
  set text [read $stream]
  close $stream
  set header ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "instance,lead_ps"} { fail "$lead_file:$number: the header is '$line', not 'instance,lead_ps'" }
      continue
    }
    set fields [lmap field [split $line ,] { string trim $field }]
    lassign $fields instance lead
    if {[llength $fields] != 2 || $instance eq "" || ![is_number $lead]} {
      fail "$lead_file:$number: '$line' is not an instance and a lead in ps"
    }
    if {[dict exists $lead_targets $instance]} { fail "$lead_file:$number: $instance has a second target" }
    dict set lead_targets $instance $lead
  }
  if {![dict size $lead_targets]} { fail "$lead_file holds no targets" }
  say "[dict size $lead_targets] SRAM lead targets from $lead_file"
}

# clock pin table
set pins_file ""
if {[info exists ::env(CLOCK_PINS)]} { set pins_file [string trim $::env(CLOCK_PINS)] }
if {$pins_file ne "" && [file extension $pins_file] ne ".csv"} { fail "CLOCK_PINS is '$pins_file', not a .csv file" }
if {$pins_file ne "" && [catch { file delete $pins_file } message]} { fail "$pins_file cannot be replaced: $message" }

# The kit's clock gates have a conditional fall arc that disables their default arc once ENA
# or SE is constant. Read them without that condition, or the gates that scan_en holds open
# in shift mode pass no rising edge to their registers.
set liberty_copies [file rootname $::env(CLOCK_REPORT)]_liberty
set libs {}
foreach lib $::env(CLOCK_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      file mkdir $liberty_copies
      set lib [file join $liberty_copies [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  lappend libs $lib
}

# read the layout
if {[catch {
  foreach lib $libs { read_liberty $lib }
  foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
  read_def $::env(CLOCK_DEF)
} message]} { fail "the layout cannot be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$::env(CLOCK_DEF) holds no placed design" }

# match the macros with their lead targets
set macro_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_instances [string map {\\ {}} [$inst getName]] 1 }
}
if {$lead_file ne ""} {
  foreach instance [dict keys $lead_targets] {
    if {![dict exists $macro_instances $instance]} { fail "$lead_file names $instance, which is no macro of $::env(CLOCK_DEF)" }
  }
  foreach instance [dict keys $macro_instances] {
    if {![dict exists $lead_targets $instance]} { fail "$lead_file gives the macro $instance no target" }
  }
}

# parasitics
if {$spef ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  # A flat layout keeps slashes in its names, so the reader must split on the SPEF's own divider.
  if {$divider ne "" && $divider ne "/"} { sta::set_path_divider $divider }
  if {[catch { read_spef $spef } message]} { fail "$spef cannot be read: $message" }
  sta::set_path_divider /
  set parasitics "extracted, $spef"
} elseif {$tree_built} {
  if {![info exists ::env(CLOCK_RCX)] || ![file isfile $::env(CLOCK_RCX)]} { fail "a routed layout needs CLOCK_SPEF or CLOCK_RCX" }
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  define_process_corner -ext_model_index 0 $corner
  if {[catch {
    extract_parasitics -ext_model_file $::env(CLOCK_RCX)
    write_spef $spef
    read_spef $spef
  } message]} { fail "the extraction failed: $message" }
  set parasitics "extracted here with $::env(CLOCK_RCX), $spef"
} else {
  if {![info exists ::env(CLOCK_RC)] || ![file isfile $::env(CLOCK_RC)]} { fail "a placed layout needs CLOCK_RC" }
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "parasitics $parasitics"

# Record every clock path slew limit as the SDC sets it, and then set it.
set slew_limit {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    if {[llength $words] != 2} { fail "set_max_transition $args names no limit and clocks" }
    lassign $words value objects
    foreach clock [get_clocks $objects] {
      set name [get_name $clock]
      set seconds [sta::time_ui_sta $value]
      if {![dict exists $::slew_limit $name] || $seconds < [dict get $::slew_limit $name]} {
        dict set ::slew_limit $name $seconds
      }
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

# constraints of the mode
set ::clock_tree_built $tree_built
foreach sdc $::env(CLOCK_SDC) {
  if {[catch { read_sdc $sdc } message]} { fail "$sdc cannot be read: $message" }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
if {![llength $clocks]} { fail "the SDC defines no clock" }
say "clocks [join $clocks {, }], [expr {$tree_built ? {built tree} : {no tree yet}}]"
with_output_to_variable slack_text { report_worst_slack -max }

# {clock {min max}}: arrival of each clock's rising edge at a pin, early and late
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s[v^](?:min|max) (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [sta::time_ui_sta [lindex [[sta::find_clock $clock] waveform] 0]]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } elseif {$side eq "min"} {
        dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
      } else {
        dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
      }
    }
    $paths finish
  }
  return $found
}

# {clock ...}: the clocks whose edges reach a pin
proc reaching {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      if {[regexp {\s[v^]max (\S+) [v^] \(clock} [[$paths next] tag] -> clock]} { lappend found $clock }
    }
    $paths finish
  }
  lsort -unique $found
}

proc is_gate {pin} {
  foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} { return 1 }
  }
  return 0
}

set lines [list "Clock report, corner $corner, mode $mode" \
  "Layout $::env(CLOCK_DEF), parasitics $parasitics, [expr {$tree_built ? {built tree} : {no tree yet, so the clocks reach the sinks over plain nets}}]" \
  "Insertion is the late arrival of the rising edge at each register clock pin. The spread is the latest minus the earliest," \
  "and the setup and hold skews are those of report_clock_skew, between registers that share paths, with uncertainty and CRPR." {}]
set failures 0

# Take the skews of every clock from one report, since this version of the report refuses -clocks.
set skew {}
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 2]
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set current $name }
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] && $current ne ""} { dict set skew $check $current $value }
  }
}

# insertion delay and skew of each clock
set register_mean {}
set macro_arrivals {}
foreach clock $clocks {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_gate $pin]} continue
    set times [arrivals $pin]
    if {![dict exists $times $clock max]} continue
    set instance [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $macro_instances $instance]} {
      lappend macros [dict get $times $clock max]
      dict lappend macro_arrivals $instance [list $clock [dict get $times $clock max] [get_full_name $pin]]
    } else {
      lappend registers [list [dict get $times $clock max] [get_full_name $pin]]
    }
  }
  if {![llength $registers]} {
    incr failures
    say "FAIL, $clock reaches no register in mode $mode"
    lappend lines "$clock reaches no register"
    continue
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest first
  lassign [lindex $registers end] latest last
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
  dict set register_mean $clock $mean
  set setup_skew [expr {[dict exists $skew setup $clock] ? [dict get $skew setup $clock] : "none"}]
  set hold_skew [expr {[dict exists $skew hold $clock] ? [dict get $skew hold $clock] : "none"}]
  set spare_flops [llength [lsearch -all -glob [lmap entry $registers { lindex $entry 1 }] {spare_*}]]
  set summary "$clock: [llength $registers] registers ($spare_flops spare flops among them, counted in the mean), insertion [ps $earliest] to [ps $latest] ps, mean [ps $mean] ps, spread [ps [expr {$latest - $earliest}]] ps, skew $setup_skew ps for setup and $hold_skew ps for hold"
  if {[llength $macros]} {
    append summary ", [llength $macros] macros at [ps [tcl::mathfunc::min {*}$macros]] to [ps [tcl::mathfunc::max {*}$macros]] ps"
  }
  say $summary
  lappend lines $summary "  earliest $first" "  latest $last"
}

# slew at every pin of the clock tree
set tree_pins [lmap pin [get_pins -hierarchical *] { if {![sta::is_clock $pin]} continue; set pin }]
foreach clock $clocks {
  foreach source [[sta::find_clock $clock] sources] { lappend tree_pins $source }
}
set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  foreach clock [reaching $pin] {
    if {[dict exists $slew_limit $clock] && $slew > [dict get $slew_limit $clock]} {
      lappend over [list $slew [get_full_name $pin] $clock]
      break
    }
  }
}
lappend lines {} "[llength $tree_pins] clock tree pins, worst slew [ps $worst] ps at $worst_pin"
if {[dict size $slew_limit]} {
  set limits [join [lmap {clock seconds} $slew_limit { string cat "$clock [ps $seconds] ps" }] {, }]
  lappend lines "Clock path slew limits of the SDC: $limits"
  if {[llength $over]} {
    incr failures
    say "FAIL, [llength $over] clock tree pins are over the clock path slew limit ($limits), worst [ps $worst] ps at $worst_pin"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 199] {
      lassign $entry slew name clock
      lappend lines "  over: $name [ps $slew] ps, limit [ps [dict get $slew_limit $clock]] ps ($clock)"
    }
  } else {
    say "[llength $tree_pins] clock tree pins within the clock path slew limit ($limits), worst [ps $worst] ps"
  }
} else {
  say "the SDC sets no clock path slew limit; worst clock tree slew [ps $worst] ps at $worst_pin"
  lappend lines "The SDC sets no clock path slew limit, so slews are reported and not judged."
}
lappend lines {} [string trim $slack_text]

# load and slew of each clock port net
lappend lines {}
set scene [sta::cmd_scene]
foreach clock $clocks {
  foreach source [[sta::find_clock $clock] sources] {
    set name [get_full_name $source]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr failures
      say "FAIL, the port $name of $clock has no net of its own name"
      lappend lines "$clock port net: no net named $name"
      continue
    }
    set loads [lmap pin [get_pins -quiet -of_objects $net] { if {![$pin is_load]} continue; set pin }]
    if {![llength $loads]} {
      incr failures
      say "FAIL, the port net $name of $clock has no loads"
      lappend lines "$clock port net $name: no loads"
      continue
    }
    set worst 0.0
    foreach pin $loads {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
      if {$slew >= $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set femto [lmap kind {capacitance pin_capacitance wire_capacitance} { format %.1f [expr {[$net $kind $scene max] * 1e15}] }]
    set line "$clock port net $name: [llength $loads] load[expr {[llength $loads] == 1 ? {} : {s}}], [lindex $femto 0] fF (pins [lindex $femto 1] fF, wire [lindex $femto 2] fF), worst slew [ps $worst] ps at $worst_pin"
    say $line
    lappend lines $line
  }
}

# SRAM clock leads ahead of the register mean
lappend lines {}
set macro_clocks [lsort -unique [lmap entry [concat {*}[dict values $macro_arrivals]] { lindex $entry 0 }]]
set means [join [lmap clock $macro_clocks {
  expr {[dict exists $register_mean $clock] ? "$clock [ps [dict get $register_mean $clock]] ps" : "$clock none"}
}] {, }]
if {$lead_file eq ""} {
  lappend lines "SRAM clock leads ahead of the register mean ($means), not judged because CLOCK_SRAM_LEADS is not set"
} elseif {$lead_tolerance eq ""} {
  lappend lines "SRAM clock leads ahead of the register mean ($means), targets from $lead_file, not judged because CLOCK_LEAD_TOLERANCE is not set"
} else {
  lappend lines "SRAM clock leads ahead of the register mean ($means), targets from $lead_file, tolerance $lead_tolerance ps"
}
set missed 0
foreach instance [lsort [dict keys $macro_instances]] {
  set reached [expr {[dict exists $macro_arrivals $instance] ? [dict get $macro_arrivals $instance] : {}}]
  if {[llength $reached] != 1} {
    incr failures
    say "FAIL, [llength $reached] clocks reach the clock pins of the macro $instance"
    lappend lines "  $instance: reached by [llength $reached] clocks, so no lead"
    continue
  }
  lassign [lindex $reached 0] clock arrival pin
  if {![dict exists $register_mean $clock]} {
    incr failures
    say "FAIL, $clock has no registers, so $instance has no lead"
    lappend lines "  $pin: no $clock registers, so no lead"
    continue
  }
  set lead [expr {([dict get $register_mean $clock] - $arrival) * 1e12}]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set line "  $pin: arrival [ps $arrival] ps, slew [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]] ps, lead [format %.1f $lead] ps"
  if {$lead_file ne ""} {
    set target [dict get $lead_targets $instance]
    set difference [expr {$lead - $target}]
    append line ", target [format %.1f $target] ps, difference [format %+.1f $difference] ps"
    if {$lead_tolerance ne "" && abs($difference) > $lead_tolerance} {
      incr missed
      append line ", over the tolerance"
    }
  }
  say [string trim $line]
  lappend lines $line
}
if {$missed} {
  incr failures
  say "FAIL, $missed of [dict size $macro_instances] SRAM clock leads miss their targets by more than $lead_tolerance ps"
} elseif {$lead_tolerance ne ""} {
  say "[dict size $macro_instances] SRAM clock leads within $lead_tolerance ps of their targets"
} else {
  say "[dict size $macro_instances] SRAM clock leads reported, not judged"
}

# {clock {rise seconds fall seconds}}: late arrival of each transition at a pin after the clock edge that launches it
proc transition_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s[v^]max (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock edge]} continue
      # The waveform is in seconds, as the arrival is.
      set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
      set time [expr {[$path arrival] - $edge_time}]
      if {![dict exists $found $clock $transition] || $time > [dict get $found $clock $transition]} {
        dict set found $clock $transition $time
      }
    }
    $paths finish
  }
  return $found
}

# table of every clock tree pin
if {$pins_file ne ""} {
  package require csv
  set rows {}
  set incomplete {}
  foreach pin $tree_pins {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set times [transition_arrivals $pin]
    set slews [lmap transition {rise fall} { $vertex slew $transition max }]
    if {![dict size $times]} {
      lappend incomplete "$name (no clock arrives)"
      continue
    }
    # A slew that the delay calculator never set reads as a huge or negative number.
    foreach slew $slews transition {rise fall} {
      if {!($slew >= 0.0 && $slew < 1.0)} { lappend incomplete "$name (no $transition slew)" }
    }
    dict for {clock edges} $times {
      set figures {}
      foreach transition {rise fall} {
        if {![dict exists $edges $transition]} {
          lappend incomplete "$name (no $transition arrival from $clock)"
          continue
        }
        lappend figures [format %.3f [expr {[dict get $edges $transition] * 1e12}]]
      }
      if {[llength $figures] != 2} continue
      lappend rows [list $name $clock {*}$figures {*}[lmap slew $slews { format %.3f [expr {$slew * 1e12}] }]]
    }
  }
  if {[llength $incomplete]} {
    incr failures
    say "FAIL, the clock pin table lacks [llength $incomplete] figures, so $pins_file is not written"
    foreach entry [lrange [lsort $incomplete] 0 19] { say "  missing: $entry" }
  } else {
    # sort by pin, then clock
    set rows [lsort -ascii -index 1 $rows]
    set rows [lsort -ascii -index 0 $rows]
    file mkdir [file dirname $pins_file]
    set stream [open $pins_file.new w]
    puts $stream [csv::join {pin clock rise_arrival_ps fall_arrival_ps rise_slew_ps fall_slew_ps}]
    foreach row $rows { puts $stream [csv::join $row] }
    close $stream
    file rename -force $pins_file.new $pins_file
    set pin_count [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
    say "clock pin table of $pin_count pins in [llength $rows] rows in $pins_file"
  }
}

# write the report
file mkdir [file dirname $::env(CLOCK_REPORT)]
set stream [open $::env(CLOCK_REPORT) w]
puts $stream [join $lines \n]
close $stream
say "report in $::env(CLOCK_REPORT)"
if {$failures} {
  say "FAIL, corner $corner, mode $mode"
  exit 1
}
say "PASS, corner $corner, mode $mode"
