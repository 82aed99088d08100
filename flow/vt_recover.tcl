# Leakage recovery

# The threshold flavour of a master, or "" for a cell of none
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return $flavour }
  return ""
}

# A master without its flavour. Flavours of one cell share their size and pin shapes.
proc footprint_of {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master ""
}

# The next slower and less leaky master, or "" where there is none
proc slower_master {master} {
  set flavour [flavour_of $master]
  if {![dict exists $::leakage_moves $flavour]} { return "" }
  set name "[footprint_of $master]_ASAP7_75t_[dict get $::leakage_moves $flavour]"
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc lib_cell_of {master} {
  if {![dict exists $::lib_cells $master]} {
    dict set ::lib_cells $master [lindex [get_lib_cells -quiet */$master] 0]
  }
  dict get $::lib_cells $master
}
set lib_cells {}

# A register's own clock pin, where the clock network ends. Clock gates pass the clock on.
proc is_register_clock {iterm} {
  if {[$iterm getSigType] ne "CLOCK"} { return 0 }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  set lib_cell [lib_cell_of [$master getName]]
  expr {$lib_cell ne "" && [get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]}
}

# The cells of the clock network, traced from each clock's source port through every cell that
# a clock net reaches at a pin other than a register's clock pin, together with every cell on the
# timer's own clock nets. The trace finds dummy loads, gates and delay chains by connection alone.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register_clock $iterm]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  set traced [dict size $cells]

  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![is_register_clock $iterm])} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  if {[dict size $cells] > $traced} {
    puts "leakage: [expr {[dict size $cells] - $traced}] clock cells found on the timer's clock nets alone"
  }
  dict keys $cells
}

# The cells that keep their flavour, as a dict of name and reason
proc leakage_exclusions {} {
  set block [ord::get_db_block]
  set kept {}
  foreach name [clock_network_cells] { dict set kept $name clock }

  # Check the trace against the clock cells' names, and keep a named one that it missed as well.
  set missed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [lsearch -glob $::clock_cell_names $name] >= 0} {
      dict set kept $name clock
      lappend missed $name
    } elseif {[string match spare_* $name]} {
      dict set kept $name spare
    } elseif {[$inst isDoNotTouch]} {
      dict set kept $name dont_touch
    }
  }
  if {[llength $missed]} {
    puts "leakage: [llength $missed] clock cells kept by name that the trace did not reach: [lrange $missed 0 9]"
  }
  return $kept
}

# The worst setup and hold slack through any pin of a cell, "" where no path is timed
proc cell_slacks {cell} {
  set setup ""
  set hold ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($setup eq "" || $slack < $setup)} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($hold eq "" || $slack < $hold)} { set hold $slack }
  }
  list $setup $hold
}

# The worst slack and pin of each endpoint under a limit, over every scene, by pin name
proc endpoint_slacks {side limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} { dict set slacks $name [list $slack $pin] }
  }
  return $slacks
}

# The endpoints now under the margin that were above it, or lower still, with their loss. A loss
# under 1 fs is the rounding of incremental timing.
proc regressed_endpoints {side margin before} {
  set found {}
  dict for {name item} [endpoint_slacks $side $margin] {
    lassign $item slack pin
    set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : $margin}]
    if {$slack < min($was, $margin) - 0.001} { lappend found $pin [expr {min($was, $margin) - $slack}] }
  }
  return $found
}

# The cells of an endpoint's worst path and those within some steps of them over nets of up to 64
# pins, clock leaves included, since a register's clock pin load moves the arrival at its leaf
proc path_neighbours {side pin steps} {
  set block [ord::get_db_block]
  set names {}
  set path [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return {} }
  foreach point [get_property $path points] {
    if {[catch { sta::sta_to_db_inst [[get_property $point pin] instance] } inst] || $inst eq "NULL"} continue
    dict set names [$inst getName] 1
  }
  set frontier [dict keys $names]
  for {set step 0} {$step < $steps} {incr step} {
    set next {}
    foreach name $frontier {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 64} continue
        foreach other [$net getITerms] {
          set other [[$other getInst] getName]
          if {[dict exists $names $other]} continue
          dict set names $other 1
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  dict keys $names
}

# The moved cells that can have slowed an endpoint, and where they were found: those nearest its
# worst path, else any in its fan-in, else the registers, else all of them. The timer takes the
# worst slew of a cell's inputs, so a slower cell on a side input moves the path, and so does a
# lighter load on its nets. A register's clock pin load moves its leaf, and with it every port
# delay whose reference pin hangs on that leaf.
proc suspects {side pin moved} {
  foreach steps {1 2 3} {
    set near [lmap name [path_neighbours $side $pin $steps] { if {![dict exists $moved $name]} continue; set name }]
    if {[llength $near]} { return [list near $near] }
  }
  set near {}
  foreach cell [get_fanin -to $pin -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [dict exists $moved [$inst getName]]} { lappend near [$inst getName] }
  }
  if {[llength $near]} { return [list fan-in $near] }
  set registers [lmap name [dict keys $moved] {
    set lib_cell [lib_cell_of [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    if {![get_property $lib_cell is_sequential]} continue
    set name
  }]
  if {[llength $registers]} { return [list registers $registers] }
  list batch [dict keys $moved]
}

# The scene whose Liberty is the slow corner's, for leakage at SS
proc slow_scene {} {
  foreach scene [sta::scenes] {
    if {[string match *slow [$scene name]]} { return $scene }
  }
  lindex [sta::scenes] 0
}

proc leakage_by_flavour {cells scene} {
  set totals {R 0.0 L 0.0 SL 0.0}
  dict for {name cell} $cells {
    set flavour [flavour_of [get_property $cell ref_name]]
    if {$flavour eq ""} continue
    dict set totals $flavour [expr {[dict get $totals $flavour] + [lindex [sta::instance_power $cell $scene] 2]}]
  }
  return $totals
}

# The worst setup and hold slack of every scene, in ps
proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes [$scene name] -group_path_count 1 -sort_by_slack] 0]
      dict set slacks [$scene name] $side [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    }
  }
  return $slacks
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc swap_flavour {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Move cells on timed data paths to the next slower flavour of the same footprint, in batches,
# where their setup slack stays at or above the margin in every scene and their hold slack at or
# above the hold margin, or where it was. After each batch the timer is read again, and the cells
# that broke a margin or that slowed an endpoint under its margin go back.
proc recover_leakage {stage setup_margin hold_margin} {
  set block [ord::get_db_block]
  set scene [slow_scene]
  set started [clock seconds]
  # Key the timer's cells by their names in the database, which keep the escapes that the timer drops.
  set cells {}
  foreach cell [get_cells *] { dict set cells [[sta::sta_to_db_inst $cell] getName] $cell }

  # record what the step must keep
  set kept [leakage_exclusions]
  set kept_masters [dict map {name reason} $kept { [[$block findInst $name] getMaster] getName }]
  set slacks_before [scene_slacks]
  set leakage_before [leakage_by_flavour $cells $scene]
  set electrical_before [electrical_violations]

  # cells that a slower flavour exists for
  set pool {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] || ![dict exists $cells $name]} continue
    if {[slower_master [[$inst getMaster] getName]] ne ""} { lappend pool $name }
  }
  puts "leakage: $stage, [llength $pool] cells could move, [dict size $kept] keep their flavour"

  set moved {}
  set returned {}
  set batches 0
  while 1 {
    # Take cells with the most slack first. Cells that share a worst path share its slack, so a
    # path takes only as many moves in one batch as its slack beyond the margin covers.
    set candidates {}
    foreach name $pool {
      lassign [cell_slacks [dict get $cells $name]] setup hold
      if {$setup eq "" || $setup < $setup_margin + $::leakage_move_cost} continue
      lappend candidates [list $name $setup $hold]
    }
    set batch {}
    set taken {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate name setup hold
      set path [format %.3f $setup]
      set room [expr {int(($setup - $setup_margin) / $::leakage_move_cost)}]
      if {[value_or $taken $path 0] >= $room} continue
      dict incr taken $path
      lappend batch $name $hold
      if {[llength $batch] >= 2 * $::leakage_batch_size} break
    }
    if {![llength $batch]} break
    incr batches

    # move the batch, noting the endpoints that already sit under a margin
    set setup_watch [endpoint_slacks max $setup_margin]
    set hold_watch [endpoint_slacks min $hold_margin]
    foreach {name hold} $batch {
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      dict set moved $name [list $from [slower_master $from]]
      swap_flavour $inst [slower_master $from]
    }
    set pool [lmap name $pool { if {[dict exists $moved $name]} continue; set name }]

    # Put back the cells that broke a margin themselves, then those suspected at each endpoint that
    # lost slack under its margin, until the rest of the batch holds.
    set holds [dict create {*}$batch]
    while {[dict size $holds]} {
      set back {}
      dict for {name hold} $holds {
        lassign [cell_slacks [dict get $cells $name]] setup_now hold_now
        if {$setup_now ne "" && $setup_now < $setup_margin} {
          dict set back $name setup
        } elseif {$hold_now ne "" && $hold ne "" && $hold_now < min($hold, $hold_margin)} {
          dict set back $name hold
        }
      }
      if {![dict size $back]} {
        foreach {side margin watch label} [list max $setup_margin $setup_watch setup min $hold_margin $hold_watch hold] {
          foreach {pin loss} [regressed_endpoints $side $margin $watch] {
            lassign [suspects $side $pin $holds] where names
            if {$where in {registers batch}} {
              puts [format "leakage: %s at %s lost %.4f ps with no moved cell near or in its fan-in, %s go back" \
                $label [get_full_name $pin] $loss $where]
            }
            foreach name $names { dict set back $name "endpoint $label, $where" }
          }
        }
      }
      if {![dict size $back] && [electrical_violations] > $electrical_before} {
        dict set back [lindex [dict keys $holds] end] limits
      }
      if {![dict size $back]} break
      dict for {name reason} $back {
        swap_flavour [$block findInst $name] [lindex [dict get $moved $name] 0]
        dict unset moved $name
        dict unset holds $name
        dict incr returned $reason
      }
    }
    puts [format "leakage: %s batch %d, %d cells moved, %d put back so far, worst setup %.1f ps, hold %.1f ps" \
      $stage $batches [dict size $moved] [tcl::mathop::+ 0 {*}[dict values $returned]] [worst_slack_of max] [worst_slack_of min]]
  }

  # prove that the kept cells kept their masters and that no scene lost slack below its margin
  set changed [dict keys [dict filter $kept_masters script {name master} {
    expr {[[[$block findInst $name] getMaster] getName] ne $master}
  }]]
  if {[llength $changed]} { error "leakage: $stage changed [llength $changed] cells that must keep their flavour: [lrange $changed 0 9]" }
  set slacks_after [scene_slacks]
  set leakage_after [leakage_by_flavour $cells $scene]
  set counts {}
  dict for {name move} $moved { dict incr counts [join [lmap master $move { flavour_of $master }] " to "] }
  set kinds {}
  dict for {name reason} $kept {
    set kind $reason
    foreach {pattern label} {clkbuf_0_* {tree root} clkbuf_* {tree buffer} clkload* {dummy load}
                             sram_trunk_buffer_* {SRAM trunk} sram_clock_buffer_* {SRAM branch}
                             sram_repeater* {SRAM repeater} sram_pad_buffer* {SRAM pad}
                             apb_clock_delay* {apb_pclk delay} spare_*_tie* {spare tie} spare_* spare} {
      if {[string match $pattern $name]} { set kind $label; break }
    }
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} { set kind {clock gate} }
    dict incr kinds $kind
  }

  set report [open $::reports/${stage}_leakage.rpt w]
  puts $report "stage $stage, setup margin $setup_margin ps, hold margin $hold_margin ps, leakage at [$scene name]"
  puts $report "batches $batches of at most $::leakage_batch_size cells, [expr {[clock seconds] - $started}] s"
  puts $report "kept flavour: [llength [lsearch -all [dict values $kept] clock]] cells of the traced clock network, [dict size $kept] in all, every one unchanged"
  puts $report "kept by kind: [join [lmap {kind count} [lsort -stride 2 $kinds] { string cat "$kind $count" }] {, }]"
  puts $report "moved: [join [lmap {move count} $counts { string cat "$move $count" }] {, }]"
  puts $report "put back after a batch, by the check that failed: [join [lmap {reason count} $returned { string cat "$reason $count" }] {; }]"
  puts $report [format "%-8s %12s %12s" flavour "before uW" "after uW"]
  foreach flavour {R L SL} {
    puts $report [format "%-8s %12.2f %12.2f" $flavour [expr {1e6 * [dict get $leakage_before $flavour]}] \
      [expr {1e6 * [dict get $leakage_after $flavour]}]]
  }
  puts $report [format "%-8s %12.2f %12.2f" total [expr {1e6 * [tcl::mathop::+ {*}[dict values $leakage_before]]}] \
    [expr {1e6 * [tcl::mathop::+ {*}[dict values $leakage_after]]}]]
  puts $report [format "%-11s %-5s %10s %10s" scene check "before ps" "after ps"]
  set lost {}
  dict for {scene_name sides} $slacks_before {
    foreach {side label margin} [list max setup $setup_margin min hold $hold_margin] {
      set before [dict get $sides $side]
      set after [dict get $slacks_after $scene_name $side]
      puts $report [format "%-11s %-5s %10.1f %10.1f" $scene_name $label $before $after]
      # Allow the timer's rounding between an incremental and a full update, 0.05 ps.
      if {$after < min($before, $margin) - 0.05} { lappend lost "$scene_name $label" }
    }
  }
  close $report
  puts [string trim [exec cat $::reports/${stage}_leakage.rpt]]
  if {[llength $lost]} { error "leakage: $stage took slack below the margin in [join $lost {, }]" }
  if {[electrical_violations] > $electrical_before} { error "leakage: $stage added slew or load violations" }
}
