# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# ASAP7 has no scan twin with a Q output, so each DFFHQN becomes the SDFH of the same drive and Vt.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} { lappend refused "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { lappend refused "[$inst getName] ($master_name)"; continue }

  # keep name and nets, then rebuild the instance on the scan master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  incr swapped
}

# report and fail on flops with no scan twin
puts "scan swap: $swapped flops swapped to SDFH"
if {[llength $refused]} {
  foreach line [lrange $refused 0 19] { puts "no scan twin: $line" }
  error "[llength $refused] flops have no scan twin"
}

# Tie every scan enable to scan_en now, and the scan inputs once the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

write_db $results/2_scan_swap.odb
