# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sort the scan flops by clock
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  switch -- $port {
    apb_pclk { lappend apb_flops [list $inst $x $y] }
    clk { lappend core_flops [list $inst $x $y] }
    default { error "scan stitch: [$inst getName] is clocked by neither clk nor apb_pclk" }
  }
}

# size the chains to within one flop
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$base + ($chain < $extra ? 1 : 0)}]
}
if {[llength $apb_flops] > [lindex $sizes 0]} { error "scan stitch: more apb_pclk flops than one chain holds" }
puts "scan stitch: $total flops, [llength $apb_flops] on apb_pclk, chains of $base to [lindex $sizes 0]"

# Cut the core flops into strips from west to east. Each chain runs south down the west half
# of its strip and back north up the east half, so that it starts and ends near its ports on the north edge.
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $sizes $chain]
  set order {}
  if {$chain == 0} {
    set order [lmap flop [lsort -integer -decreasing -index 2 $apb_flops] { lindex $flop 0 }]
    set count [expr {$count - [llength $apb_flops]}]

    # End the APB flops on one that is no synchroniser stage, since the lockup latch behind it
    # would be a second load on a first stage.
    set order [end_on_plain_flop $order "the apb_pclk flops"]
  }
  set strip [lrange $core_flops $taken [expr {$taken + $count - 1}]]
  incr taken $count
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $strip $half end]]
  foreach flop [concat $west $east] { lappend order [lindex $flop 0] }

  # End the chain on a flop that is no synchroniser stage
  set order [end_on_plain_flop $order "chain $chain"]
  lappend chains $order
}

# Write names as the netlist spells them, without the database's escapes.
proc plain_name {inst} { string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName] }

# Give a flop output that drives nothing a net of its own.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitch the chains, with a lockup latch behind the apb_pclk flops
set lockup_master [$db findMaster $lockup_latch]
set chain_file [open $results/scan_chains.csv w]
puts $chain_file "chain,position,instance,cell,clock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    puts $chain_file "$chain,$position,[plain_name $inst],[[$inst getMaster] getName],$clock"
    incr position

    # The latch is open while apb_pclk is low, so it holds the last APB bit for half a period.
    if {$chain == 0 && $position == [llength $apb_flops]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain,$position,scan_lockup_latch,$lockup_latch,apb_pclk"
      incr position
    }
  }

  # Hand the chain to the output buffer of scan_out, which synthesis left on a tie cell.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set old_net "NULL"
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $previous

  # remove a tie cell that now drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}
close $chain_file
puts "scan stitch: chain order written to $results/scan_chains.csv"

# connect the supplies of the new cells
global_connect
