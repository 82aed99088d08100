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
set west_x [snap [expr {$core_left + $west_bank_x}] 0.432]
set east_x [snap [expr {$core_left + $east_bank_x}] 0.432]
place_macro -macro_name [macro u_bank0] -location [list $west_x $bank_south_y] -orientation MY
place_macro -macro_name [macro u_bank2] -location [list $west_x $bank_north_y] -orientation MY
place_macro -macro_name [macro u_bank1] -location [list $east_x $bank_south_y] -orientation R0
place_macro -macro_name [macro u_bank3] -location [list $east_x $bank_north_y] -orientation R0

# Place the tables back to back at both ends of the sequencer, tables 0 and 2 facing west, 1 and 3 east.
# The north pair leaves a gap for the clock, which enters from the north edge between them.
lassign [macro_size [macro u_table0]] table_width table_height
set centre_x [expr {$core_left + $table_centre_x}]
set table_west_x [snap [expr {$centre_x - $clock_gap / 2 - $table_width}] 0.432]
set table_east_x [snap [expr {$centre_x + $clock_gap / 2}] 0.432]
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

# Place a port on a track of the north or east edge.
proc place_port {name edge position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
  if {$edge eq "north"} {
    set location [list $track [expr {double([[$block getDieArea] yMax]) / $dbu}]]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location $location -pin_size {0.024 0.5} -force_to_die_boundary
  } else {
    set location [list [expr {double([[$block getDieArea] xMax]) / $dbu}] $track]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location $location -pin_size {0.5 0.024} -force_to_die_boundary
  }
}

# Place the clock and core reset in the gap between the north tables, and the scan ports beside them.
place_port clk north $centre_x
place_port rst_n north [expr {$centre_x + 0.96}]

set scan_west_start [expr {$west_x + $bank_width + $macro_halo + 2.0}]
set scan_east_start [expr {$table_east_x + $table_width + $macro_halo + 2.0}]
place_port scan_en north $scan_west_start
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [expr {$chain < $scan_chains / 2 ? $scan_west_start : $scan_east_start}]
  set x [expr {$start + 2.0 + ($chain % ($scan_chains / 2)) * 2.0}]
  place_port "scan_in\[$chain\]" north $x
  place_port "scan_out\[$chain\]" north [expr {$x + 0.96}]
}

# Put grp_ready midway along the group output, since it enables every head flop of the skid buffer.
set group_south [expr {$core_bottom + $result_height + $macro_halo + 2.0}]
set group_north [expr {$result_north_y - $macro_halo - 2.0}]
place_port grp_ready east [expr {($group_south + $group_north) / 2}]

# constrain the streams west, the group output east between the result buffers, APB north-west
proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
set stream_south [expr {$core_bottom + 0.12 * $core_height}]
set stream_middle [expr {$core_bottom + 0.48 * $core_height}]
set stream_north [expr {$core_bottom + 0.84 * $core_height}]
set_io_pin_constraint -region "left:$stream_south-$stream_middle" -pin_names [port_names pt_*]
set_io_pin_constraint -region "left:$stream_middle-$stream_north" -pin_names [port_names qry_*]
set_io_pin_constraint -region "right:$group_south-$group_north" -pin_names [port_names grp_*]
set apb_west [expr {$core_left + 2.0}]
set apb_east [expr {$west_x - $macro_halo - 2.0}]
set_io_pin_constraint -region "top:$apb_west-$apb_east" -pin_names [port_names apb_*]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $core_margin

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# report and save
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
