# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(FLOW_NETLIST)
link_design captiva_bq
read_constraints $::env(FLOW_SDC)
check_constrained $reports/1_floorplan_constrained.rpt
set_dont_use $dont_use_cells

# size the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilisation]

# report the core that would give the target share, in whole 0.432 um columns and 2.16 um rows
set wanted_area [expr {100.0 * ($cell_area + $macro_area) / $target_utilisation}]
set wanted_width [expr {round(sqrt($wanted_area / 1.3) / 0.432) * 0.432}]
set wanted_die_height [expr {1.3 * ($wanted_width + 2 * $core_margin)}]
set wanted_height [expr {round(($wanted_die_height - 2 * $core_margin) / 2.16) * 2.16}]
puts [format "floorplan: %.0f%% needs a core of %.3f x %.3f um" $target_utilisation $wanted_width $wanted_height]

# make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Snap macro origins to 2.16 um in y and 0.432 um in x, so that their M4 pins sit on tracks and rows end cleanly.
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# find the macros by master, then each by its wrapper
set macros {}
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    lappend macros [get_full_name $cell]
  }
}
if {[llength $macros] != 10} { error "expected 10 macros, found [llength $macros]: $macros" }

proc macro {wrapper} {
  set found [lsearch -all -inline -glob $::macros "$wrapper.*"]
  if {[llength $found] != 1} { error "expected one macro in $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

# Place banks 0 and 2 mirrored, pins east, and banks 1 and 3 unmirrored, pins west.
lassign [macro_size [macro u_bank0]] bank_width bank_height
set bank_south_y $core_bottom
set bank_north_y [snap_down [expr {$core_top - $bank_height}] 2.16]
set west_x [snap [expr {$core_left + $west_strip}] 0.432]
set east_x [snap [expr {$core_right - $east_side}] 0.432]
place_macro -macro_name [macro u_bank0] -location [list $west_x $bank_south_y] -orientation MY
place_macro -macro_name [macro u_bank2] -location [list $west_x $bank_north_y] -orientation MY
place_macro -macro_name [macro u_bank1] -location [list $east_x $bank_south_y] -orientation R0
place_macro -macro_name [macro u_bank3] -location [list $east_x $bank_north_y] -orientation R0

# Place the tables back to back at both ends of the sequencer, tables 0 and 2 facing west, 1 and 3 east.
# The north pair leaves a gap for the clock, which enters from the north edge between them.
lassign [macro_size [macro u_table0]] table_width table_height
set table_west_x [snap [expr {$west_x + $bank_width + $west_gap}] 0.432]
set table_east_x [snap [expr {$table_west_x + $table_width + $clock_gap}] 0.432]
set table_north_y [snap_down [expr {$core_top - $table_height}] 2.16]
place_macro -macro_name [macro u_table0] -location [list $table_west_x $core_bottom] -orientation R0
place_macro -macro_name [macro u_table1] -location [list $table_east_x $core_bottom] -orientation MY
place_macro -macro_name [macro u_table2] -location [list $table_west_x $table_north_y] -orientation R0
place_macro -macro_name [macro u_table3] -location [list $table_east_x $table_north_y] -orientation MY

# place the result buffers in the east corners, pins west
lassign [macro_size [macro u_result0]] result_width result_height
set result_x [snap_down [expr {$core_right - $result_width}] 0.432]
set result_north_y [snap_down [expr {$core_top - $result_height}] 2.16]
place_macro -macro_name [macro u_result0] -location [list $result_x $core_bottom] -orientation R0
place_macro -macro_name [macro u_result1] -location [list $result_x $result_north_y] -orientation R0

# the columns that follow, from the core's west edge
set east_gap [expr {$east_x - $table_east_x - $table_width}]
puts [format "floorplan: columns from the core's west edge: banks 0 and 2 at %.3f, tables 0 and 2 at %.3f,\
 tables 1 and 3 at %.3f, banks 1 and 3 at %.3f, result buffers at %.3f um" [expr {$west_x - $core_left}] \
  [expr {$table_west_x - $core_left}] [expr {$table_east_x - $core_left}] [expr {$east_x - $core_left}] \
  [expr {$result_x - $core_left}]]
puts [format "floorplan: gaps: west strip %.3f, bank to table %.3f (west) and %.3f (east), between tables %.3f,\
 channel between bank rows %.3f um" [expr {$west_x - $core_left}] [expr {$table_west_x - $west_x - $bank_width}] \
  $east_gap [expr {$table_east_x - $table_west_x - $table_width}] [expr {$bank_north_y - $bank_south_y - $bank_height}]]
if {$east_gap < 2 * ($macro_halo + $pin_edge_keepout)} {
  error [format "floorplan: %.3f um between tables 1 and 3 and banks 1 and 3, under two pin strips" $east_gap]
}

foreach name $macros { [$block findInst $name] setPlacementStatus FIRM }

# Cut the rows along each macro's pin edge, beyond the halo, so that the router can reach the pins.
proc cut_rows_within {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($x1 - [$box xMin]) / $step)}]
    set east_start [expr {[$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ([$box xMax] - $east_start) / $step)}]
    # Drop a piece narrower than the narrowest row, as between two pin edges that face each
    # other, where the placer would string logic along a sliver that no spare group fits into.
    set min_sites [expr {round($::row_min_width * [[ord::get_db_block] getDbUnitsPerMicron]) / $step}]
    if {$west_sites < $min_sites} { set west_sites 0 }
    if {$east_sites < $min_sites} { set east_sites 0 }
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round(($macro_halo + $pin_edge_keepout) * $dbu)}]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    cut_rows_within [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $halo}]
  } else {
    cut_rows_within [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
  }
}

# cut rows under the macros and their halos, drop slivers between two keep-outs, and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Place every pin where release 1.3 has it, so that the NPU's floorplan and wiring of the block
# stay as they are. flow/pins.csv comes from the 1.3 floorplan, whose pins were placed by
# the regions that the specification's Ports section gives.
set pin_table [open [file join [file dirname [info script]] $pin_file]]
set placed_pins {}
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
close $pin_table
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap name $ports { expr {$name in $placed_pins ? [continue] : $name} }]
if {[llength $missing] || [llength $placed_pins] != [llength $ports]} {
  error "floorplan: [llength $placed_pins] pins in flow/$pin_file for [llength $ports] ports, missing [lrange $missing 0 4]"
}
puts "floorplan: [llength $placed_pins] pins placed from flow/$pin_file"

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# report and save
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), %.4f times taller than wide" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
report_row_fill synthesis
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
