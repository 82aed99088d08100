# The spread of the clk register arrivals at SS, and its trim by the flavour of clock cells

# The next faster flavour of a master, the way back of slower_master, or none
proc faster_master {master} {
  set faster [dict create R L L SL]
  set flavour [flavour_of $master]
  if {![dict exists $faster $flavour]} { return "" }
  set name "[footprint_of $master]_ASAP7_75t_[dict get $faster $flavour]"
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# The register clock pins of a clock, as the clock report counts them: clock gates and macros left out
proc clock_register_pins {clock} {
  lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $::macro_masters} continue
    if {1 in [lmap out [get_pins -quiet -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set pin
  }
}

# The late arrival of the rising edge at each pin at the slow corner, in ps, by pin name
proc late_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [clock_arrival $pin func_slow rise late]
    if {$arrival ne ""} { dict set found [get_full_name $pin] $arrival }
  }
  return $found
}

proc arrival_spread {arrivals} {
  set times [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Bring the spread of a clock's register arrivals at the slow corner, latest minus earliest, to the
# aim: move the cell that drives the earliest register's clock pin to the next slower flavour, or
# the one that drives the latest to the next faster, whichever narrows the spread more, one cell a
# step. Flavours share footprint and pins, so no wire changes. Returns the number of cells moved.
proc trim_clock_spread {clock aim max_moves} {
  set block [ord::get_db_block]
  set pins [clock_register_pins $clock]
  set arrivals [late_arrivals $pins]
  set sinks {}
  set driver_of {}
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_full_name [get_cells -of_objects $driver]]
    dict lappend sinks $cell $pin
    dict set driver_of [get_full_name $pin] $cell
  }
  set spread [arrival_spread $arrivals]
  puts [format "clock spread: %s register spread %.1f ps at the slow corner, aim %.1f ps" $clock $spread $aim]
  for {set moves 0} {$moves < $max_moves && $spread > $aim} {incr moves} {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    set best ""
    set best_spread $spread
    foreach {pin_name direction} [list [lindex $ranked 0] slower [lindex $ranked end-1] faster] {
      if {![dict exists $driver_of $pin_name]} continue
      set cell [dict get $driver_of $pin_name]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      set trial_master [expr {$direction eq "slower" ? [slower_master $master] : [faster_master $master]}]
      if {$trial_master eq ""} continue
      swap_flavour $inst $trial_master
      set trial [dict merge $arrivals [late_arrivals [dict get $sinks $cell]]]
      swap_flavour $inst $master
      set trial_spread [arrival_spread $trial]
      if {$trial_spread < $best_spread - 0.01} {
        set best [list $inst $master $trial_master]
        set best_spread $trial_spread
      }
    }
    if {$best eq ""} break
    lassign $best inst master trial_master
    swap_flavour $inst $trial_master
    set arrivals [dict merge $arrivals [late_arrivals [dict get $sinks [$inst getName]]]]
    set spread [arrival_spread $arrivals]
    puts [format "clock spread: %s from %s to %s, %s spread %.1f ps" [$inst getName] $master $trial_master $clock $spread]
  }
  set spread [arrival_spread [late_arrivals $pins]]
  puts [format "clock spread: %s register spread %.1f ps after %d moves" $clock $spread $moves]
  return $moves
}
