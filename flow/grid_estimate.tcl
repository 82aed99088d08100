# Grid drop estimate

source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_place.odb
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, so give them that of M7 in ohms a square.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Toggle every data net at a fixed rate and count each SRAM at its specified power.
set_power_activity -input -activity $estimate_activity
set_power_activity -global -activity $estimate_activity
foreach {master milliwatts} $estimate_macro_mw {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$milliwatts / 1000.0}]
  }
}
report_power > $reports/grid_estimate_power.rpt

# feed each rail at its bump sources
set sources_file [file join [file dirname [info script]] .. signoff captiva_bq.sources.toml]
set rail ""
set points {VDD {} VSS {}}
foreach line [split [exec cat $sources_file] \n] {
  regexp {^sources\.(\w+)} $line -> rail
  if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} { dict lappend points $rail [list $x $y] }
}
foreach net {VDD VSS} {
  set vsrc $results/grid_estimate_$net.vsrc
  set handle [open $vsrc w]
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  foreach point [dict get $points $net] { puts $handle "[join $point {, }], $m9_width, $volts" }
  close $handle
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $reports/grid_estimate_$net.csv
}
