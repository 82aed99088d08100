# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_scan_swap.odb
read_constraints $::env(FLOW_SDC)

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Line the M9 straps up with the bump map, so that each footprint holds the same straps of its own rail.
set bump_path [file join [file dirname [info script]] $bump_file]
set first_bump_x {}
foreach line [split [string trim [exec grep -v {^#} $bump_path]] \n] {
  lassign [split $line ,] name rail x y
  if {$rail eq "VDD"} { set first_bump_x $x; break }
}
if {$first_bump_x eq ""} { error "no VDD bump in $bump_path" }
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set first_strap_x [expr {$first_bump_x - $bump_footprint / 2 + $m9_pitch / 4}]
set m9_offset [expr {fmod($first_strap_x - $core_left, $m9_pitch)}]
if {$m9_offset < 0} { set m9_offset [expr {$m9_offset + $m9_pitch}] }

# standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER

# Space the M6-M7 and M8-M9 via arrays out, because the default arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins with M5 straps over them. The grid's halo stays inside the cut rows,
# so that the core straps still reach the last rail beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains Core \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# check both rails
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $results/3_grid.odb
