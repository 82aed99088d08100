# Patch list: reading, checking and rewiring

proc plain {name} { string map {\\ {}} $name }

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

# The rows of a patch list: instance master pin old_net new_net reason
proc read_patch_rows {patch} {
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
  return $rows
}

# Check every row against the loaded layout; return the nets whose pins change
proc check_patch_rows {block rows} {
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
  return [lsort [dict keys $changed]]
}

# Connect every listed pin to its new net; spares and tie nets keep their dont_touch mark
proc rewire_patch_rows {block rows} {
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
  return $created
}

# Take the wires off every changed net and check that each has one driver
proc clear_changed_nets {block names} {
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
}
