# Design setup

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file normalize [file dirname [info script]]]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $threads

# read Liberty, of the slow corner unless the stage names its own
set flow_libs $slow_libs
if {[info exists ::env(FLOW_LIBS)]} { set flow_libs $::env(FLOW_LIBS) }
foreach lib $flow_libs { read_liberty $lib }

# Physical cells, which carry no logic: taps, fillers and decaps
proc is_physical {master} {
  expr {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}
}

# The top-level unit that an instance name belongs to, or "" for a cell that synthesis renamed
proc unit_of_name {name} {
  if {[regexp {^spare_([a-z]+[0-9]*)_} $name -> unit]} { return $unit }
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} $name -> lane]} { return lane$lane }
  if {[regexp {^u_(apb|config|binning|admission|sequencer|collector|result|output)\.} $name -> unit]} { return $unit }
  return ""
}

# The unit of every standard cell as a dict. A cell that synthesis renamed takes the unit of the
# nearest named cell through the signal nets, the lower unit name first on a tie. Nets of more than
# 64 pins (clock, reset, scan enable) are not followed.
proc cell_units {} {
  set block [ord::get_db_block]
  set units {}
  set frontier {}
  set nets_of {}
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} continue
    set name [$inst getName]
    set unit [unit_of_name $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 64} {
        lappend nets $net
      }
    }
    dict set nets_of $name $nets
    if {$unit ne ""} {
      dict set units $name $unit
      lappend frontier [list $unit $name]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach item [lsort -index 0 $frontier] {
      lassign $item unit name
      foreach net [dict get $nets_of $name] {
        foreach iterm [$net getITerms] {
          set neighbour [[$iterm getInst] getName]
          if {[dict exists $units $neighbour] || ![dict exists $nets_of $neighbour]} continue
          dict set units $neighbour $unit
          lappend next [list $unit $neighbour]
        }
      }
    }
    set frontier $next
  }

  # Give a cell that no net leads to the unit of the nearest named cell, searched in 10 um bins.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set named {}
  dict for {name unit} $units {
    set box [[$block findInst $name] getBBox]
    dict lappend named "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [list [$box xMin] [$box yMin] $unit]
  }
  foreach name [dict keys $nets_of] {
    if {[dict exists $units $name]} continue
    set box [[$block findInst $name] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    for {set ring 0} {$ring < 40 && $best eq ""} {incr ring} {
      for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
        for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring} continue
          set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
          if {![dict exists $named $key]} continue
          foreach candidate [dict get $named $key] {
            lassign $candidate cx cy unit
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $unit < [lindex $best 1])} {
              set best [list $distance $unit]
            }
          }
        }
      }
    }
    dict set units $name [lindex $best 1]
  }
  return $units
}

# The instances of every row as a dict of the row's bottom edge and a list of x, end and name,
# sorted by x. Macros are left out, since rows stop at their halos.
proc row_contents {} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  dict map {y cells} $rows { lsort -integer -index 0 $cells }
}

# The unit of a place in a row: that of the nearest cell with a unit in its row, else the nearest
# one in the rows above and below
proc row_unit {contents units y x} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set best {}
  for {set step 0} {$step < 200} {incr step} {
    set dy [expr {$step * $height}]
    if {$best ne "" && $dy >= [lindex $best 0]} break
    foreach row_y [lsort -unique [list [expr {$y - $dy}] [expr {$y + $dy}]]] {
      if {![dict exists $contents $row_y]} continue
      set cells [dict get $contents $row_y]
      set at [lsearch -sorted -bisect -integer -index 0 $cells $x]
      for {set side 0} {$side < 2} {incr side} {
        set index [expr {$side ? $at + 1 : $at}]
        set direction [expr {$side ? 1 : -1}]
        while {$index >= 0 && $index < [llength $cells]} {
          lassign [lindex $cells $index] x0 x1 name
          if {[dict exists $units $name] && [dict get $units $name] ne ""} {
            set distance [expr {$dy + ($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [dict get $units $name]] }
            break
          }
          incr index $direction
        }
      }
    }
  }
  lindex $best 1
}

# Write the decaps by unit, in cells and area, with the area that fill alone holds, and the unit
# of every standard cell and decap as a table beside the report.
proc report_decaps {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units [cell_units]
  set table [open [file rootname $file].units.csv w]
  puts $table "instance,unit"
  dict for {name unit} $units { puts $table "$name,$unit" }
  set counts {}
  set areas {}
  set fill {}
  set contents [row_contents]
  dict for {y cells} $contents {
    foreach cell $cells {
      lassign $cell x0 x1 name
      set master [[$block findInst $name] getMaster]
      if {[string match DECAP* [$master getName]]} {
        set unit [row_unit $contents $units $y $x0]
        puts $table "$name,$unit"
        dict incr counts $unit
        dict set areas $unit [expr {[value_or $areas $unit 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      } elseif {[string match FILLER* [$master getName]]} {
        set unit [row_unit $contents $units $y $x0]
        dict set fill $unit [expr {[value_or $fill $unit 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  close $table
  set stream [open $file w]
  puts $stream [format "%-10s %8s %10s %10s" unit decaps decap_um2 fill_um2]
  foreach unit [lsort [dict keys [dict merge $counts $fill]]] {
    puts $stream [format "%-10s %8d %10.1f %10.1f" [expr {$unit eq "" ? "none" : $unit}] [value_or $counts $unit 0] \
      [value_or $areas $unit 0.0] [value_or $fill $unit 0.0]]
  }
  puts $stream [format "%-10s %8d %10.1f %10.1f" total [tcl::mathop::+ 0 {*}[dict values $counts]] \
    [tcl::mathop::+ 0.0 {*}[dict values $areas]] [tcl::mathop::+ 0.0 {*}[dict values $fill]]]
  close $stream
  puts [string trim [exec cat $file]]
}

# Row area and the share of it that cells fill, at a stage of the flow: logic cells (spares and
# the clock tree included), taps, and decaps with fillers apart. The outline is sized from row
# area, since macros, their halos, pin strips and dropped slivers hold no rows. Reports only.
proc report_row_fill {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  set taps 0.0
  set fill 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set taps [expr {$taps + $area}]
    } elseif {[string match DECAP* $name] || [string match FILLER* $name]} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$rows <= 0} { error "report_row_fill: no rows at $stage" }
  puts [format "row fill: %s: rows %.0f um2 (%.1f%% of the core), cells %.0f um2, taps %.0f um2, fill %.1f%% of the rows\
 (%.1f%% with taps); decaps and fillers %.0f um2; cells and macros %.1f%% of the core" $stage $rows \
    [expr {100 * $rows / $core_area}] $cells $taps [expr {100 * $cells / $rows}] [expr {100 * ($cells + $taps) / $rows}] \
    $fill [expr {100 * ($cells + $macros) / $core_area}]]

  # Split the rows and cells by column: the west strip, the channel between the west banks, the
  # centre column between the banks, and the east side from the east banks on. Each cell counts
  # in the column of its centre.
  set banks [lsort -integer [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst getBBox] xMin
  }]]
  if {[llength $banks] != 4} { error "report_row_fill: expected four banks, found [llength $banks]" }
  set bank_width [[[lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set inst
  }] 0] getMaster] getWidth]
  set edges [list [$core xMin] [lindex $banks 0] [expr {[lindex $banks 0] + $bank_width}] [lindex $banks end] [$core xMax]]
  set names {"west strip" "west bank channel" "centre column" "east side"}
  set column_rows [lrepeat 4 0.0]
  set column_cells [lrepeat 4 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set index 0} {$index < 4} {incr index} {
      set overlap [expr {min([$box xMax], [lindex $edges $index+1]) - max([$box xMin], [lindex $edges $index])}]
      if {$overlap > 0} {
        lset column_rows $index [expr {[lindex $column_rows $index] + double($overlap) * [$box dy] / $dbu / $dbu}]
      }
    }
  }
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} continue
    if {![$inst isPlaced]} continue
    incr placed
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set index 0} {$index < 4} {incr index} {
      if {$centre >= [lindex $edges $index] && $centre < [lindex $edges $index+1]} break
    }
    if {$index == 4} { set index 3 }
    lset column_cells $index [expr {[lindex $column_cells $index] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  # Cells of the synthesized netlist have no place yet.
  if {!$placed} return
  set parts {}
  for {set index 0} {$index < 4} {incr index} {
    set area [lindex $column_rows $index]
    lappend parts [format "%s %.1f to %.1f um, rows %.0f um2, fill %s" [lindex $names $index] \
      [expr {double([lindex $edges $index]) / $dbu}] [expr {double([lindex $edges $index+1]) / $dbu}] $area \
      [expr {$area > 0 ? [format "%.1f%%" [expr {100 * [lindex $column_cells $index] / $area}]] : "none"}]]
  }
  puts "row fill: $stage by column: [join $parts {; }]"
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

# A flop of a synchroniser, by name
proc is_synchroniser {inst} {
  foreach pattern $::synchroniser_flops {
    if {[string match -nocase $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Move the last flop that is no synchroniser stage to the end of a scan chain, since a chain
# must not end on a synchroniser stage
proc end_on_plain_flop {order what} {
  if {![is_synchroniser [lindex $order end]]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_synchroniser [lindex $order $index]]} break
  }
  if {$index < 0} { error "$what hold only synchroniser stages" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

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

# Time both modes at the slow and the fast corner, each pair in a mode of its own. Sign-off times
# each mode and corner in a session of its own, where the port delays count from the register
# nearest the mean clock arrival at that corner; with both corners in one mode, they counted from
# one register for both, 5.9 ps from sign-off's at SS on the derivative. Parasitics, which the
# caller's script gives, come before the constraints, since the reference register is chosen on
# them when they are read. The fast Liberty must be read before the database.
proc read_scenes {func_sdc shift_sdc {parasitics {}}} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [set ::${corner}_libs]
    }
  }
  uplevel #0 $parasitics
  read_mode_constraints $func_sdc $shift_sdc
}

# Read the constraints of each mode and corner, with scan enable left free in the functional ones.
# The timer lists only the mode's own scene while its constraints are read, so that the port
# delays' reference register is the one nearest the mean at that corner alone, as at sign-off.
proc read_mode_constraints {func_sdc shift_sdc} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set name ${mode}_$corner
      set_mode $name
      rename ::sta::scenes ::flow_all_scenes
      proc ::sta::scenes {} [string map [list NAME $name] {
        lmap scene [::flow_all_scenes] { if {[$scene name] ne "NAME"} continue; set scene }
      }]
      set failed [catch { read_constraints [set ${mode}_sdc] $name } message]
      rename ::sta::scenes {}
      rename ::flow_all_scenes ::sta::scenes
      if {$failed} { error $message }
      if {$mode eq "func"} { free_scan_enable }
    }
  }
  set_scene func_slow
}

# Write the register that each clock's input delays count from, in each scene, as a path from the
# first input port of the clock shows it
proc report_port_references {file} {
  set stream [open $file w]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set found {}
    foreach port [all_inputs -no_clocks] {
      set path [lindex [find_timing_paths -path_delay max -scenes $scene -from $port -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} continue
      set clock [get_full_name [get_property $path startpoint_clock]]
      if {[dict exists $found $clock]} continue
      with_output_to_variable text { report_checks -path_delay max -scenes $scene -from $port -format full_clock_expanded }
      set reference ""
      foreach line [split $text \n] {
        if {[string match "*input external delay*" $line]} break
        if {[regexp {\s(\S+/CLK) \(} $line -> pin]} { set reference $pin }
      }
      dict set found $clock $reference
      puts $stream "$scene $clock [get_full_name $port] $reference"
    }
  }
  close $stream
}

# Extract the routed layout's parasitics as sign-off does, in OpenROAD (flow/extract.tcl), from the
# DEF given or else from one written beside the SPEF, and read them.
proc extract_parasitics_of {spef {def ""}} {
  if {$def eq ""} {
    set def [file rootname $spef].def
    write_def $def
  }
  set log [file join $::reports [file tail [file rootname $spef]]_extract.log]
  if {[catch { exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -threads 1 -no_splash -exit \
      [file join $::flow_dir extract.tcl] > $log 2>@1 } message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef] || [catch { exec grep -q {^\*D_NET} $spef }]} { error "extraction wrote no parasitics to $spef, see $log" }
  read_spef $spef
}

# Leave scan enable free in the functional mode, so that its repairs also hold the shift paths.
# Its own paths are not timed there. The constraints hold it at 0 in func and at 1 in shift, so
# no mode that sign-off checks times it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The clock arrival at a pin in a scene, midway between early and late or the late one, in ps
proc clock_arrival {pin scene {edge rise} {side mid}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+)} $line -> clock sign early late] && $sign eq $mark && $early ne "---"} {
      return [expr {$side eq "late" ? $late : ($early + $late) / 2.0}]
    }
  }
  return ""
}

# The mean clock arrival at the registers of a clock in a scene, macros and clock gates left out
proc mean_register_arrival {clock scene {side mid}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set arrival [clock_arrival $pin $scene rise $side]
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

# SRAM clock leads as a dict of macro instance and lead in ps, from a file of instance,lead_ps lines
proc read_sram_leads {file} {
  set leads {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || $line eq "instance,lead_ps"} continue
    lassign [split $line ,] name lead
    if {![string is double -strict $lead]} { error "$file: no lead in '$line'" }
    dict set leads $name $lead
  }
  close $stream
  if {![dict size $leads]} { error "$file holds no lead" }
  return $leads
}

# The clock gate that drives a macro's clock pin
proc sram_gate {macro} {
  set block [ord::get_db_block]
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} { error "no SRAM instance $macro" }
  [[[$inst findITerm clk] getNet] getFirstOutput] getInst
}

# Each SRAM's lead at the slow corner minus its target, from late arrivals, with the register mean
proc sram_lead_errors {leads} {
  set mean [mean_register_arrival clk func_slow late]
  set errors {}
  dict for {macro target} $leads {
    set arrival [clock_arrival [get_pins $macro/clk] func_slow rise late]
    if {$arrival eq ""} { error "$macro/clk has no clock arrival" }
    dict set errors $macro [expr {$mean - $arrival - $target}]
  }
  list $mean $errors
}

# The worst slew at the pins that an SRAM branch buffer drives, in ps, over every scene
proc branch_slew {branch} {
  set worst 0.0
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Add a pad buffer ahead of each SRAM clock gate whose lead is too long by half a pad or more, and
# take one out where it is too short by as much. Smaller errors move the branch buffer one size
# along the list a round, and a branch that is late on the strongest size taps the root's net,
# until every lead lies within the tolerance. A branch buffer whose loads see more slew than the
# aim steps up a size first, and none steps down to a size that would give them more. Returns the
# nets whose pins changed.
proc trim_sram_leads {leads estimate rounds} {
  set block [ord::get_db_block]
  set changed_nets {}
  for {set round 0} {$round < $rounds} {incr round} {
    eval $estimate
    lassign [sram_lead_errors $leads] mean errors
    set changes 0
    dict for {macro error} $errors {
      set gate [sram_gate $macro]
      set gate_cell [get_cells [$gate getName]]
      set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
      set branch [$block findInst "sram_clock_buffer_$macro"]
      set size [lsearch $::sram_branch_sizes [[$branch getMaster] getName]]
      set feed [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
      set feed [$feed getName]
      puts [format "sram lead: %-18s %6.1f ps off target, register mean %.1f ps" $macro $error $mean]
      unset_dont_touch $gate_cell
      # A pad moves a lead by a large step, so pads go in or out only where the branch sizes
      # cannot cover the error, which keeps the steps from swinging the lead to and fro.
      set slower [expr {$size < [llength $::sram_branch_sizes] - 1}]
      set faster [expr {$size > 0}]
      set branch_cell [get_cells [$branch getName]]
      set slew [branch_slew $branch]
      if {$slew > $::sram_clock_slew_aim && $faster} {
        unset_dont_touch $branch_cell
        $branch swapMaster [[ord::get_db] findMaster [lindex $::sram_branch_sizes [expr {$size - 1}]]]
        set_dont_touch $branch_cell
        puts [format "sram lead: %s branch buffer up a size, its loads saw %.1f ps of slew" $macro $slew]
        lappend changed_nets [[[$branch findITerm A] getNet] getName] [[[$branch findITerm Y] getNet] getName]
        incr changes
        set_dont_touch $gate_cell
        continue
      }
      if {$slower && $error > $::sram_lead_tolerance} {
        unset_dont_touch $branch_cell
        $branch swapMaster [[ord::get_db] findMaster [lindex $::sram_branch_sizes [expr {$size + 1}]]]
        if {[branch_slew $branch] > $::sram_clock_slew_aim} { set slower 0 }
        $branch swapMaster [[ord::get_db] findMaster [lindex $::sram_branch_sizes $size]]
        set_dont_touch $branch_cell
      }
      set has_pad [string match sram_pad_buffer* [$driver getName]]
      set pad_half [expr {$::sram_pad_delay / 2.0}]
      set pad_far [expr {0.75 * $::sram_pad_delay}]
      if {$error > $::sram_lead_tolerance && $error > $pad_half && ($error > $pad_far || !$slower)} {
        set dbu [$block getDbUnitsPerMicron]
        lassign [$gate getLocation] gate_x gate_y
        insert_buffer -buffer_cell $::sram_pad_buffer -load_pins [get_pins [$gate getName]/CLK] \
          -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
          -buffer_name sram_pad_buffer -net_name sram_pad_clock
        set pad [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
        set_dont_touch [get_cells [$pad getName]]
        lappend changed_nets [[[$pad findITerm A] getNet] getName] [[[$gate findITerm CLK] getNet] getName]
        incr changes
      } elseif {$error < -$pad_half && $has_pad && ($error < -$pad_far || !$faster)} {
        # remove_buffers strips every buffer when it is given none, so name exactly one
        set pad [get_cells [$driver getName]]
        if {[llength $pad] != 1} { error "pad [$driver getName] not found" }
        unset_dont_touch $pad
        remove_buffers $pad
        lappend changed_nets [[[$gate findITerm CLK] getNet] getName]
        incr changes
      } elseif {($error > $::sram_lead_tolerance && $slower) || ($error < -$::sram_lead_tolerance && $faster)} {
        set size [expr {$error > 0 ? $size + 1 : $size - 1}]
        unset_dont_touch $branch_cell
        $branch swapMaster [[ord::get_db] findMaster [lindex $::sram_branch_sizes $size]]
        set_dont_touch $branch_cell
        lappend changed_nets [[[$branch findITerm A] getNet] getName] [[[$branch findITerm Y] getNet] getName]
        incr changes
      } elseif {$error < -$::sram_lead_tolerance && [string match sram_trunk_buffer* $feed]} {
        # A branch that is late on the strongest buffer skips its trunk and taps the root's net,
        # on a middle size, since the trunk's delay is larger than the whole range of sizes.
        set trunk [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
        set trunk_net [[$branch findITerm A] getNet]
        set root_net [[$trunk findITerm A] getNet]
        unset_dont_touch $branch_cell
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $root_net
        $branch swapMaster [[ord::get_db] findMaster [lindex $::sram_branch_sizes [expr {[llength $::sram_branch_sizes] / 2}]]]
        set_dont_touch $branch_cell
        lappend changed_nets [$trunk_net getName] [$root_net getName]
        puts "sram lead: $macro now taps [$root_net getName]"
        incr changes
      }
      set_dont_touch $gate_cell
    }
    if {!$changes} break
  }
  eval $estimate
  lassign [sram_lead_errors $leads] mean errors
  dict for {macro error} $errors {
    set branch [$block findInst "sram_clock_buffer_$macro"]
    puts [format "sram lead: %-18s lead %5.1f ps, target %5.1f ps, %+5.1f ps, %s, slew %.1f ps" $macro \
      [expr {[dict get $leads $macro] + $error}] [dict get $leads $macro] $error [[$branch getMaster] getName] [branch_slew $branch]]
  }
  lsort -unique $changed_nets
}
