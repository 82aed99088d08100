# Worst setup path by class

set usage {Usage: the router, with
  CLASSES_ODB      database of a stage (placement, clock tree or global route)
  CLASSES_OUT      report folder; the run writes classes.tsv and paths.rpt in it
  CLASSES_PARASITICS   placement, global_routing or spef (a routed stage)
  CLASSES_SPEF     extracted parasitics that spef reads, such as sign-off's of the slow corner
  CLASSES_MARGIN   setup margin in ps that each class is judged against, 25 unless set
and the flow's FLOW_SDC, FLOW_SHIFT_SDC and MACRO_LIB_DIR. It times the functional mode at the
slow corner and writes the worst setup path of each class with its shortfall against the margin.}

source [file join [file dirname [info script]] .. flow setup.tcl]

proc say {text} { puts "speed_classes: $text" }

foreach name {CLASSES_ODB CLASSES_OUT CLASSES_PARASITICS FLOW_SDC FLOW_SHIFT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts $usage; error "speed_classes: $name is not set" }
}
set margin [expr {[info exists ::env(CLASSES_MARGIN)] ? $::env(CLASSES_MARGIN) : 25.0}]
set out $::env(CLASSES_OUT)
file mkdir $out

# Read the stage and its constraints
read_fast_libraries
read_db $::env(CLASSES_ODB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The port delays' reference registers are chosen on the parasitics, so those come first.
read_scenes $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC) { switch -- $::env(CLASSES_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    # The guides after the route stage's repair match its database; the first ones do not.
    set guide [file join [file dirname $::env(CLASSES_ODB)] 6_global_repaired.guide]
    if {![file exists $guide]} { error "speed_classes: no global route guide $guide" }
    read_guides $guide
    estimate_parasitics -global_routing
  }
  spef {
    if {![info exists ::env(CLASSES_SPEF)] || ![file readable $::env(CLASSES_SPEF)]} {
      error "speed_classes: CLASSES_PARASITICS is spef, but CLASSES_SPEF names no readable file"
    }
    read_spef $::env(CLASSES_SPEF)
  }
  default { error "speed_classes: CLASSES_PARASITICS is $::env(CLASSES_PARASITICS)" }
} }
set_scene func_slow
say "stage $::env(CLASSES_ODB), parasitics by $::env(CLASSES_PARASITICS)[expr {$::env(CLASSES_PARASITICS) eq {spef} ? " $::env(CLASSES_SPEF)" : {}}], clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"

# Name the class of a path from its ends
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {![llength $macros]} { error "speed_classes: the database holds no SRAM" }
set group_gates {u_binning.u_clock_gate.u_icg u_config.u_config_clock_gate.u_icg u_config.u_counter_clock_gate.u_icg
  u_sequencer.u_config_clock_gate.u_icg u_result.u_clock_gate.u_icg
  u_admission.u_scoreboard.u_clock_gate.u_icg}

proc endpoint_class {end} {
  global macros group_gates
  if {[regexp {^(grp_valid|grp_data)} $end]} { return "grp_ outputs" }
  if {[regexp {^(pt_|qry_)} $end]} { return "stream outputs" }
  if {[regexp {^apb_} $end]} { return "APB outputs" }
  if {[regexp {^scan_out} $end]} { return "scan outputs" }
  set inst [file dirname $end]
  set pin [file tail $end]
  if {$inst in $macros} { return "[lindex [split $inst .] 0] write" }
  if {$pin eq "ENA"} {
    if {$inst in $group_gates} { return "register group gate enables" }
    foreach macro $macros {
      if {$inst eq "[lindex [split $macro .] 0].u_clock_gate.u_icg"} { return "[lindex [split $macro .] 0] gate enable" }
    }
    if {[string match *lane*u_clock_gate* $inst]} { return "lane gate enable" }
    return "other gate enables"
  }
  if {[string match *square*_e4* $inst]} { return "lane squarer E3 to E4" }
  if {[string match *lane*.hit* $inst]} { return "lane sum and compare E4 to E5" }
  if {[string match *lane* $inst]} { return "lane other" }
  return [lindex [split $inst .] 0]
}

# Keep the worst path of each class
set worst {}
proc keep {class path} {
  global worst
  set slack [get_property $path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path]
  }
}

# Classes by start: the ports and each SRAM's read data
foreach {class ports} {"grp_ready" grp_ready "stream inputs" {pt_valid pt_data[*] qry_valid qry_data[*]}
  "APB inputs" {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn}} {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} { keep $class $path }
}
foreach macro $macros {
  set path [lindex [find_timing_paths -path_delay max -from [get_pins $macro/clk] -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} { keep "[lindex [split $macro .] 0] read" $path }
}

# Classes by end, from the worst path to every endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
say "[llength $paths] endpoints timed"
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  keep [endpoint_class $end] $path
}

# Write the table, worst class first, and each class's path in full
set rows [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]]
set table [open $out/classes.tsv w]
puts $table [join {class slack_ps short_ps startpoint endpoint} \t]
set report [open $out/paths.rpt w]
foreach row $rows {
  lassign $row class slack
  set path [lindex [dict get $worst $class] 1]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set short [expr {max(0.0, $margin - $slack)}]
  puts $table [join [list $class [format %.1f $slack] [format %.1f $short] $start $end] \t]
  say [format "%-30s %8.1f ps  short %6.1f  %s -> %s" $class $slack $short $start $end]
  puts $report "# $class"
  # A register's output pin is no startpoint for -from, so pass through it instead.
  with_output_to_variable text { report_checks -path_delay max -scenes func_slow -through $start -to $end -fields {slew capacitance fanout} -format full_clock_expanded }
  puts $report $text
}
close $table
close $report
say "wrote $out/classes.tsv"

# Count the standard cells by threshold flavour, and the SLVT cells by unit
set flavours {R 0 L 0 SL 0}
set slvt_units {}
set units [cell_units]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
  if {[is_physical [$inst getMaster]]} continue
  dict incr flavours $flavour
  if {$flavour eq "SL"} { dict incr slvt_units [value_or $units [$inst getName] other] }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set census [open $out/flavours.tsv w]
puts $census "flavour\tcells\tshare_pct"
dict for {flavour count} $flavours { puts $census [format "%s\t%d\t%.2f" $flavour $count [expr {100.0 * $count / $total}]] }
puts $census "\nunit\tslvt_cells"
foreach unit [lsort [dict keys $slvt_units]] { puts $census "$unit\t[dict get $slvt_units $unit]" }
close $census
puts [string trim [exec cat $out/flavours.tsv]]

# Give each SRAM's lead at SS and FF, its worst read and write setup at SS and write hold at FF,
# for the leads that balance read and write at this period
if {$::clock_tree_built} {
  set mean_slow [mean_register_arrival clk func_slow late]
  set mean_fast [mean_register_arrival clk func_fast late]
  set leads [open $out/sram_leads.tsv w]
  puts $leads [join {instance lead_ss_ps lead_ff_ps read_setup_ps write_setup_ps write_hold_ff_ps} \t]
  foreach macro $macros {
    set clock_pin [get_pins $macro/clk]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $macro/clk]
    set read [get_property [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1 -scenes func_slow] 0] slack]
    set write [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $inputs] -group_path_count 1 -scenes func_slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $inputs] -group_path_count 1 -scenes func_fast] 0] slack]
    set lead_slow [expr {$mean_slow - [clock_arrival $clock_pin func_slow rise late]}]
    set lead_fast [expr {$mean_fast - [clock_arrival $clock_pin func_fast rise late]}]
    puts $leads [join [list $macro [format %.1f $lead_slow] [format %.1f $lead_fast] [format %.1f $read] [format %.1f $write] [format %.1f $hold]] \t]
  }
  close $leads
  puts [string trim [exec cat $out/sram_leads.tsv]]
}
