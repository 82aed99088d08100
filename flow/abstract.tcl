# Abstract and constraints for the hand-off

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)

# Read the tool's own timing settings for views, where the Makefile names a file of them, so
# that the port delays find the reference pins that sign-off finds.
if {[info exists ::env(FLOW_VIEW_SETTINGS)] && $::env(FLOW_VIEW_SETTINGS) ne ""} {
  source $::env(FLOW_VIEW_SETTINGS)
}

# Write the LEF abstract, each routing layer blocked where the block uses it. It holds no
# timing, so one file serves every speed grade.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "abstract: wrote $::env(HANDOFF_LEF)"
}
if {![info exists ::env(HANDOFF_STEM)]} {
  exit 0
}

# Write each mode's constraints of one speed grade as this layout resolves them, with the
# reference pins of the port delays, on the parasitics that sign-off extracts, at the slow
# corner. The constraints take the grade from SPEED_GRADE.
# A session writes one mode where HANDOFF_MODE names it, since with both modes loaded the
# reference pins of one mode can be chosen by the arrivals of the other.
set stem $::env(HANDOFF_STEM)
set modes {func shift}
if {[info exists ::env(HANDOFF_MODE)]} { set modes $::env(HANDOFF_MODE) }
extract_parasitics_of $results/abstract_${stem}_[join $modes _].spef $::env(HANDOFF_DEF)
set mode_sdc [dict create func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
foreach mode $modes { read_constraints [dict get $mode_sdc $mode] $mode }
foreach mode $modes {
  write_sdc -mode $mode $out/${stem}_$mode.sdc
  puts "abstract: wrote $out/${stem}_$mode.sdc at speed grade $::env(SPEED_GRADE)"
}
