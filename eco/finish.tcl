# Metal-only patch: the patched database, from the base and the routed changed nets

proc say {text} { puts "finish: $text" }

proc fail {text} {
  puts "finish: FAIL, $text"
  exit 1
}

source [file join [file dirname [info script]] patch_rows.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ECO_BASE_ODB ECO_PATCH ECO_DEF ECO_CHANGED_NETS ECO_ODB ECO_NETLIST ECO_CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ECO_BASE_ODB ECO_PATCH ECO_DEF ECO_CHANGED_NETS} {
  if {![file readable $::env($name)]} {
    fail "can't read $::env($name)"
  }
}

# The base database, rewired as the list says. It keeps every setting of the base, which
# a database read back from the DEF would not, so the views of the change compare with 1.2's.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rows [read_patch_rows $::env(ECO_PATCH)]
set names [check_patch_rows $block $rows]
set listed [lsort [split [string trim [read [open $::env(ECO_CHANGED_NETS)]]] "\n"]]
if {$names ne $listed} {
  fail "the patch list's nets are not those that the routing session routed"
}
rewire_patch_rows $block $rows
clear_changed_nets $block $names
say "rewired [llength $rows] pins of [llength $names] nets on the base database"

# Read the changed nets' wires from the patched DEF
set handle [open $::env(ECO_DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
if {$start < 0 || $end < 0} {
  fail "$::env(ECO_DEF) has no NETS section"
}
set entries [dict create]
foreach entry [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
  dict set entries [plain [lindex $entry 0]] $entry
}

# Encode one DEF wiring statement list into the net's wire
proc encode_wire {net entry} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    return 0
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$at + 8}] end]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set layer ""
  set x 0
  set y 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW" || $layer eq ""} {
      if {$token eq "NEW"} {
        incr index
      }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        fail "unknown layer [lindex $tokens $index] in the wires of [$net getName]"
      }
      $encoder newPath $layer ROUTED
      incr index
      continue
    }
    if {$token eq "("} {
      set values {}
      incr index
      while {[lindex $tokens $index] ne ")"} {
        lappend values [lindex $tokens $index]
        incr index
      }
      incr index
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        fail "can't read a point of [$net getName]: $values"
      }
      continue
    }
    if {$token eq "RECT"} {
      set box [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
        fail "can't read a patch of [$net getName]"
      }
      $encoder addRect {*}$box
      incr index 7
      continue
    }
    if {$token eq ";" || [string index $token 0] eq "+"} {
      break
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        fail "unknown token '$token' in the wires of [$net getName]"
      }
      $encoder addVia $via
    }
    incr index
  }
  $encoder end
  return 1
}

set encoded 0
foreach name $names {
  if {![dict exists $entries $name]} {
    fail "net $name is not in $::env(ECO_DEF)"
  }
  incr encoded [encode_wire [$block findNet $name] [dict get $entries $name]]
}
say "encoded the wires of $encoded nets"

# The database must write the patched DEF again, line for line
write_def $::env(ECO_CHECK_DEF)
if {[exec sha256sum $::env(ECO_CHECK_DEF) | cut -d " " -f 1] ne [exec sha256sum $::env(ECO_DEF) | cut -d " " -f 1]} {
  fail "the patched database writes a DEF other than $::env(ECO_DEF); see $::env(ECO_CHECK_DEF)"
}
say "the patched database writes $::env(ECO_DEF) exactly"

write_db $::env(ECO_ODB)
write_verilog -remove_cells [concat $filler_cells $decap_masters [list $tap_cell]] $::env(ECO_NETLIST)
say "wrote $::env(ECO_ODB) and $::env(ECO_NETLIST)"
