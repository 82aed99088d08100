# Scan chain order by clock arrival

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName] }

# A flop's scan input and output, or the lockup latch's data input and output
proc scan_input {inst} { $inst findITerm [expr {[$inst findITerm SI] eq "NULL" ? "D" : "SI"}] }
proc scan_output {inst} {
  set iterm [$inst findITerm [expr {[$inst findITerm QN] eq "NULL" ? "Q" : "QN"}]]
  if {[$iterm getNet] eq "NULL"} { error "scan order: [$inst getName] drives no net" }
  $iterm getNet
}

proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# read the stitch's chains
set scan_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} { dict set scan_cells [plain_name $inst] $inst }
}
set old_chains {}
set clock_of {}
set stream [open $results/scan_chains.csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] chain position name cell clock
  if {![dict exists $scan_cells $name]} { error "scan order: $name of chain $chain is not in the design" }
  set inst [dict get $scan_cells $name]
  dict lappend old_chains $chain $inst
  dict set clock_of $inst $clock
}
close $stream
set latch [$block findInst scan_lockup_latch]
if {$latch eq "NULL"} { error "scan order: no scan_lockup_latch" }

# Take each flop's clock leaf and its arrival at the fast corner
set apb_flops {}
set core_flops {}
dict for {chain order} $old_chains {
  foreach inst $order {
    if {$inst eq $latch} continue
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] func_fast]
    if {$arrival eq ""} { error "scan order: [$inst getName] has no clock arrival" }
    lassign [centre $inst] x y
    set flop [list $inst $x $y $arrival [[[$inst findITerm CLK] getNet] getName]]
    if {[dict get $clock_of $inst] eq "apb_pclk"} { lappend apb_flops $flop } else { lappend core_flops $flop }
  }
}

# Order flops leaf by leaf from the latest clock arrival down. The next leaf is the nearest one
# whose mean arrival lies within the window below the latest leaf left, so no scan input is fed
# from a leaf that is clocked more than the window earlier. Within a leaf each next flop is the
# nearest one.
proc order_by_arrival {flops x y window} {
  set leaves {}
  foreach flop $flops { dict lappend leaves [lindex $flop 4] $flop }
  set arrivals {}
  set boxes {}
  dict for {leaf members} $leaves {
    set xs [lmap flop $members { lindex $flop 1 }]
    set ys [lmap flop $members { lindex $flop 2 }]
    dict set arrivals $leaf [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $members { lindex $flop 3 }]] / [llength $members]}]
    dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set order {}
  while {[dict size $leaves]} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set best ""
    dict for {leaf arrival} $arrivals {
      if {$arrival < $latest - $window} continue
      lassign [dict get $boxes $leaf] x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [dict get $leaves $best]
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lassign [lindex $members $nearest] inst x y
      lappend order $inst
      set members [lreplace $members $nearest $nearest]
    }
    dict unset leaves $best
    dict unset arrivals $best
  }
  return $order
}

# Measure a chain list by the number of leaf changes, the leaf changes up the clock by more
# than the window, and the distance between neighbours in um
proc chain_figures {chains arrival_of leaf_of window} {
  set changes 0
  set uphill 0
  set worst 0.0
  set length 0.0
  foreach order $chains {
    set previous ""
    foreach inst $order {
      if {$previous ne "" && [dict exists $leaf_of $previous] && [dict exists $leaf_of $inst]} {
        if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} { incr changes }
        set step [expr {[dict get $arrival_of $inst] - [dict get $arrival_of $previous]}]
        if {$step > $window} { incr uphill }
        set worst [expr {max($worst, $step)}]
      }
      if {$previous ne ""} {
        lassign [centre $previous] x0 y0
        lassign [centre $inst] x1 y1
        set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
      }
      set previous $inst
    }
  }
  format "%d leaf changes, %d up the clock by more than %.1f ps (worst %.1f ps), %.0f um between neighbours" \
    $changes $uphill $window $worst $length
}

# size the chains as the stitch did
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}

# Order the apb_pclk flops ahead of the lockup latch, from the scan_in[0] pin, and end them on a
# plain flop, since the latch behind them would be a second load on a synchroniser stage.
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set apb_order [order_by_arrival $apb_flops [$pin_box xMin] [$pin_box yMin] $scan_order_window]
set apb_order [end_on_plain_flop $apb_order "scan order: the apb_pclk flops"]

# Order the core flops in one pass from the lockup latch and cut it into chains
lassign [centre [lindex $apb_order end]] x y
set core_order [order_by_arrival $core_flops $x $y $scan_order_window]
set new_chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $sizes $chain]
  set order {}
  if {$chain == 0} {
    set order [concat $apb_order [list $latch]]
    set count [expr {$count - [llength $apb_order]}]
  }
  lappend order {*}[lrange $core_order $taken [expr {$taken + $count - 1}]]
  incr taken $count
  lappend new_chains [end_on_plain_flop $order "scan order: chain $chain"]
}
set arrival_of {}
set leaf_of {}
foreach flop [concat $apb_flops $core_flops] {
  lassign $flop inst x y arrival leaf
  dict set arrival_of $inst $arrival
  dict set leaf_of $inst $leaf
}
puts "scan order: placement order, [chain_figures [dict values $old_chains] $arrival_of $leaf_of $scan_order_window]"
puts "scan order: clock order, [chain_figures $new_chains $arrival_of $leaf_of $scan_order_window]"

# Find each chain's scan_in net and the pin that leads to its scan_out port. The walk back from
# the port passes the buffers that drive only the next one, and takes the last pin whose path to
# the port does not invert, because repair may have put an inverter pair across the last net.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [[scan_input [lindex [dict get $old_chains $chain] 0]] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set sink ""
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set inverted [expr {$inverted ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
    set input [[$driver getInst] findITerm A]
    if {!$inverted} { set sink $input }
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
  }
  if {$sink eq ""} { error "scan order: scan_out\[$chain\] has no buffer" }
  lappend tails $sink
}

# take every scan input and scan_out pin off its net
set loose_nets {}
foreach order [dict values $old_chains] {
  foreach inst $order {
    set iterm [scan_input $inst]
    lappend loose_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach sink $tails {
  lappend loose_nets [[$sink getNet] getName]
  $sink disconnect
}

# stitch the chains in the new order
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lindex $new_chains $chain] {
    [scan_input $inst] connect $previous
    set previous [scan_output $inst]
  }
  [lindex $tails $chain] connect $previous
}

# Place the lockup latch beside the last apb_pclk flop, for the legaliser to settle.
set box [[lindex $apb_order end] getBBox]
$latch setLocation [$box xMin] [$box yMin]
$latch setPlacementStatus PLACED

# Remove the nets left without a load, and the buffers that drove only them.
set removed_nets 0
set removed_buffers 0
while {[llength $loose_nets]} {
  set net [$block findNet [lindex $loose_nets end]]
  set loose_nets [lrange $loose_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} continue
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} { lappend loose_nets [$input getName] }
    odb::dbInst_destroy [$driver getInst]
    incr removed_buffers
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "scan order: $removed_buffers buffers and $removed_nets nets without loads removed"

# write the final chain list
set chain_file [open $results/scan_chains_final.csv w]
puts $chain_file "chain,position,instance,cell,clock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach inst [lindex $new_chains $chain] {
    puts $chain_file "$chain,$position,[plain_name $inst],[[$inst getMaster] getName],[dict get $clock_of $inst]"
    incr position
  }
}
close $chain_file
puts "scan order: final chain order written to $results/scan_chains_final.csv"
