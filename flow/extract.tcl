# Parasitics of a routed layout, extracted in OpenROAD by the kit's one set of rules
#
# The layout scripts call this through extract_parasitics_of in flow/setup.tcl, so that the ECO,
# the route stage's report and the hand-off views time the layout on the parasitics that sign-off
# extracts. The router's own extractor gave the derivative's path from pt_valid into the binning
# table 5.7 ps less delay than these parasitics, on the same wires.
#   EXTRACT_DEF   the routed layout
#   EXTRACT_SPEF  the parasitics written

source [file join [file dirname [info script]] settings.tcl]

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, which its RC settings give in kohm a cut, set on the cut layers in ohm,
# the unit that the extractor reads there. The technology LEF gives none.
set stream [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { error "extract: the kit's RC settings name a via layer $via that the technology lacks" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $stream
if {$vias == 0} { error "extract: no via resistance found in $platform_dir/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers, parasitics of $::env(EXTRACT_DEF) in $::env(EXTRACT_SPEF)"
