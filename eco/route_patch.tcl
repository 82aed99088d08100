# Metal-only patch: rewire spares and route the changed nets

proc say {text} { puts "route_patch: $text" }

proc fail {text} {
  puts "route_patch: FAIL, $text"
  exit 1
}

proc plain {name} { string map {\\ {}} $name }

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Split one CSV line; a quoted field may hold commas
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

set base_odb [setting ECO_BASE_ODB]
set patch [setting ECO_PATCH]
set out_dir [setting ECO_OUT]
set layers [setting ECO_LAYERS]
set clock_halo [setting ECO_CLOCK_HALO]
set threads [setting ECO_THREADS]
foreach path [list $base_odb $patch] {
  if {![file readable $path]} {
    fail "can't read $path"
  }
}
file mkdir $out_dir

# Read the rebuilt base
read_db $base_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
say "read [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# Read the patch list
set rows {}
set header {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [csv_fields $line]
  if {$header eq ""} {
    set header $fields
    if {$header ne {instance master pin old_net new_net reason}} {
      fail "unexpected header in $patch: $line"
    }
    continue
  }
  if {[llength $fields] != 6} {
    fail "can't read the line: $line"
  }
  lappend rows $fields
}
close $handle
if {$rows eq ""} {
  fail "$patch lists no pin"
}
say "[llength $rows] pin changes listed"

# Check every row against the base before anything changes
set changed [dict create]
set seen [dict create]
foreach row $rows {
  lassign $row instance master pin old new reason
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail "no instance $instance"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$instance is a [[$inst getMaster] getName], not $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$instance has no pin $pin"
  }
  if {[dict exists $seen $instance/$pin]} {
    fail "$instance/$pin is listed twice"
  }
  dict set seen $instance/$pin 1
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
  if {$current ne $old} {
    fail "$instance/$pin is on '$current', the list says '$old'"
  }
  if {$new eq ""} {
    fail "$instance/$pin has no new net"
  }
  if {$old ne ""} {
    dict set changed $old 1
  }
  dict set changed $new 1
}

# Hold every other net: its wires become special wires, which the router keeps and routes around
set top_level [[$tech findLayer [lindex [split $layers -] end]] getRoutingLevel]
set held 0
set shapes 0
set halos {}
set halo [expr {round($clock_halo * $dbu)}]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [plain [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      # keep the patch a halo away from clock wires, whose slew a new neighbour would change
      set level [$layer getRoutingLevel]
      if {$clock && $level >= 2 && $level <= $top_level} {
        lappend halos [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
          [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]]
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
say "held $held nets as $shapes special shapes, with [llength $halos] clock halos of $clock_halo um"

# Rewire; spares and tie nets keep their dont_touch mark
set created 0
foreach row $rows {
  lassign $row instance master pin old new reason
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    if {![string match "eco_*" $new]} {
      fail "net $new does not exist, and only nets named eco_* are new"
    }
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
    incr created
  }
  set held_inst [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set held_old [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
  set held_new [$net isDoNotTouch]
  $inst setDoNotTouch 0
  if {$held_old} {
    $old_net setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  if {$held_old} {
    $old_net setDoNotTouch 1
  }
  $net setDoNotTouch $held_new
}
say "rewired [llength $rows] pins, created $created nets"

# Take the wires off every changed net and check its driver
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name vanished"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
}
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join $names "\n"]
close $handle
say "[llength $names] nets to route, listed in $out_dir/changed_nets.txt"

# Route the changed nets alone
set_routing_layers -signal $layers
set_thread_count $threads
global_route -guide_file $out_dir/patch.guide -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# The halos are no rule: take them out, and route again, which only reports what is left
foreach obstruction $halos {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
  set handle [open $out_dir/drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  if {$violations == 0} {
    fail "$out_dir/drc.rpt is not empty but lists no violation"
  }
}
say "$violations route violations"
if {$violations > 0} {
  fail "the layout has $violations route violations, see $out_dir/drc.rpt"
}

# Every changed net must be routed
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "net $name has no wire"
  }
}
write_def $out_dir/routed_scratch.def
say "wrote $out_dir/routed_scratch.def"
