# Metal-only patch: rewire spares and route the changed nets

proc say {text} { puts "route_patch: $text" }

proc fail {text} {
  puts "route_patch: FAIL, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [info script]] patch_rows.tcl]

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

# Read the patch list and check every row against the base before anything changes
set rows [read_patch_rows $patch]
say "[llength $rows] pin changes listed"
set names [check_patch_rows $block $rows]
set changed [dict create]
foreach name $names {
  dict set changed $name 1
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

# Rewire, and take the wires off every changed net
set created [rewire_patch_rows $block $rows]
say "rewired [llength $rows] pins, created $created nets"
clear_changed_nets $block $names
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
