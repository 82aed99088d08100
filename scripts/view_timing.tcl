# Port timing of the routed block

set role $::env(VIEWS_ROLE)
set result [open $::env(VIEWS_RESULT) w]
puts "view_timing: $role session, $::env(VIEWS_SCENE)"
set started [clock seconds]

# The kit's clock gates have a conditional fall arc that disables their default arc once ENA
# or SE is constant. Read them without that condition, as sign-off times them, or every gate
# passes no rising edge to its registers in shift mode.
set libs {}
foreach lib $::env(VIEWS_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set folder [file rootname $::env(VIEWS_RESULT)]_liberty
      file mkdir $folder
      set lib [file join $folder [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  lappend libs $lib
}

# Read the routed block with its parasitics
foreach lib $libs { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# List drivers without parasitics that have loads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # a port's net has the port's name in the flat netlist; an unused input has none
    set net [get_nets -quiet $name]
  } else {
    incr loaded
    puts $result "unannotated $name unknown"
    continue
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr loaded
    puts $result "unannotated $name $loads"
  }
}
puts $result "annotation $unannotated $loaded"
puts "view_timing: $unannotated drivers without parasitics, $loaded of them with loads, [expr {[clock seconds] - $started}] s"

# Clock arrival at a register's clock pin, midway between early and late
proc register_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

if {$role eq "constraints"} {
  # Read the hand-off SDC in a session that has read nothing else, and keep every message.
  with_output_to_variable messages { set ::read_failed [catch { read_sdc $::env(VIEWS_HANDOFF_SDC) } ::read_error] }
  foreach line [split [string trim $messages] \n] {
    if {$line ne ""} { puts $result "message $line" }
  }
  if {$::read_failed} {
    puts $result "read_error [string map {\n { }} $::read_error]"
    close $result
    exit 1
  }
  puts $result "read_ok $::env(VIEWS_HANDOFF_SDC)"

  # Compare each reference pin with the mean clock arrival at the registers. Macros and
  # clock gates are left out, as the port budgets leave them out.
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
      set arrival [register_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} {
      puts $result "mean $name none"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set nearest [tcl::mathfunc::min {*}[lmap arrival $arrivals { expr {abs($arrival - $mean)} }]]
    puts $result [format "mean %s %.3f %.3f %d" $name $mean $nearest [llength $arrivals]]
  }
  foreach {clock name} $::env(VIEWS_REFERENCES) {
    set pin [get_pins -quiet $name]
    set arrival [expr {$pin eq "" ? "" : [register_arrival $pin]}]
    if {$arrival eq ""} {
      puts $result "reference $clock $name missing"
    } else {
      puts $result [format "reference %s %s %.3f" $clock $name $arrival]
    }
  }
  close $result
  puts "view_timing: wrote $::env(VIEWS_RESULT)"
  exit 0
}

# Read the functional constraints without the ports' driving cells, as the views are written.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

# Read the ports and their clocks
set ports {}
set handle [open $::env(VIEWS_PORTS)]
while {[gets $handle line] >= 0} {
  lassign $line port direction clock
  lappend ports $port $direction $clock
  dict lappend grouped $clock $direction $port
}
close $handle

# Check whether any path from a port reaches a register of another clock, or any path from a
# register of another clock reaches an output.
set clocks [dict keys $grouped]
foreach clock $clocks {
  set inputs [lmap {direction port} [dict get $grouped $clock] { if {$direction ne "input"} continue; set port }]
  set outputs [lmap {direction port} [dict get $grouped $clock] { if {$direction ne "output"} continue; set port }]
  foreach other [get_clocks *] {
    set other [get_name $other]
    if {$other eq $clock} continue
    foreach {direction list} [list input $inputs output $outputs] {
      if {![llength $list]} continue
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $list] -to [get_clocks $other] -path_delay min_max -group_path_count 10]
      } else {
        set ends [find_timing_paths -from [get_clocks $other] -to [get_ports $list] -path_delay min_max -group_path_count 10]
      }
      set names [lmap end $ends { string cat [get_full_name [get_property $end startpoint]] > [get_full_name [get_property $end endpoint]] }]
      puts $result "cross $direction $clock $other [llength $ends] [lrange $names 0 3]"
    }
  }
}
puts "view_timing: crossings checked between [join $clocks { and }], [expr {[clock seconds] - $started}] s"

# Put the inputs into batches in which no two ports reach the same endpoint. One search from a
# batch then finds each endpoint's path from its one port, and a search costs about as much for
# one port as for a hundred.
set batches {}
foreach {port direction clock} $ports {
  if {$direction ne "input"} continue
  set reached [lmap pin [get_fanout -from [get_ports $port] -endpoints_only -flat] { get_full_name $pin }]
  dict set fanout $port [llength $reached]
  set index 0
  foreach batch $batches {
    if {![llength [lmap pin $reached { if {![info exists used($index,$pin)]} continue; set pin }]]} break
    incr index
  }
  if {$index == [llength $batches]} { lappend batches {} }
  lset batches $index [linsert [lindex $batches $index] end $port]
  foreach pin $reached { set used($index,$pin) 1 }
}
puts "view_timing: [dict size $fanout] inputs in [llength $batches] batches, [expr {[clock seconds] - $started}] s"

# Keep the worst value of each kind of arc at a port, with the path's far end
proc keep {port rf key value other larger} {
  global worst
  if {![dict exists $worst $port $rf $key]} {
    dict set worst $port $rf $key [list $value $other 1]
    return
  }
  lassign [dict get $worst $port $rf $key] best far count
  if {($larger && $value > $best) || (!$larger && $value < $best)} {
    set best $value
    set far $other
  }
  dict set worst $port $rf $key [list $best $far [incr count]]
}

# Take each port arc at each slew, measured from the port as the timing model counts it. Setup
# and hold are the data path less the capture clock's latency, plus the register's own check.
# Clock to output is the arrival at the port after the launching edge at the clock port. Every
# endpoint and every launching register is listed, because the path of least slack need not be
# the arc where the port delay's reference pin shares clock buffers with a register.
set path_limit $::env(VIEWS_PATH_LIMIT)
foreach slew $::env(VIEWS_SLEWS) {
  set_input_transition $slew [all_inputs]
  set worst {}
  foreach batch $batches {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from [get_ports $batch] -path_delay min_max \
        -group_path_count $path_limit -endpoint_path_count 1]
      foreach end $ends {
        set port [get_full_name [get_property $end startpoint]]
        set target [$end target_clk]
        set target [expr {$target eq "NULL" ? "none" : [get_name $target]}]
        set role [string map {{ } _} [$end check_role]]
        set start [[lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] - $start}]
        set latency [$end target_clk_delay]
        set check [$end margin]
        if {[$end min_max] eq "max"} {
          keep $port $rf [list setup $target $role] [expr {($data - $latency + $check) * 1e12}] \
            [get_full_name [get_property $end endpoint]] 1
        } else {
          keep $port $rf [list hold $target $role] [expr {($latency - $data + $check) * 1e12}] \
            [get_full_name [get_property $end endpoint]] 1
        }
      }
    }
  }
  foreach {port direction clock} $ports {
    if {$direction ne "output"} continue
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay min_max \
        -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
      foreach end $ends {
        set source [get_property $end startpoint_clock]
        set source [expr {$source eq "" || $source eq "NULL" ? "none" : [get_name $source]}]
        set role [string map {{ } _} [$end check_role]]
        set side [expr {[$end min_max] eq "max"}]
        keep $port $rf [list [expr {$side ? "late" : "early"}] $source $role] [expr {[$end data_arrival_time] * 1e12}] \
          [get_full_name [get_property $end startpoint]] $side
      }
    }
  }

  # Write one line for each kind of arc at a port and transition, and note those without a path
  foreach {port direction clock} $ports {
    foreach rf {rise fall} {
      if {![dict exists $worst $port $rf]} {
        puts $result "none $slew $port $rf"
        continue
      }
      dict for {key value} [dict get $worst $port $rf] {
        lassign $key kind target role
        lassign $value number other count
        puts $result [format "arc %s %s %s %s %s %.3f %s %d %s" $slew $port $kind $rf $target $number $role $count $other]
      }
    }
  }
  puts "view_timing: [expr {[llength $ports] / 3}] ports at $slew ps slew, [expr {[clock seconds] - $started}] s"
}
dict for {port count} $fanout { puts $result "fanout $port $count" }
close $result
puts "view_timing: wrote $::env(VIEWS_RESULT)"
