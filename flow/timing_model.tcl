# Timing model of one corner and speed grade

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set stem $::env(HANDOFF_STEM)

# Read the tool's own timing settings for views, where the Makefile names a file of them, so
# that the model times the block as sign-off does.
if {[info exists ::env(FLOW_VIEW_SETTINGS)] && $::env(FLOW_VIEW_SETTINGS) ne ""} {
  source $::env(FLOW_VIEW_SETTINGS)
}

# Extract as sign-off does, with the kit's one set of rules, so the SPEF of every corner holds the
# same parasitics. Every grade's session extracts, and the hand-off keeps the SPEF of one grade.
set spef $::env(HANDOFF_SPEF)
extract_parasitics_of $spef $::env(HANDOFF_DEF)

# Read the functional constraints of the speed grade in SPEED_GRADE without the ports' driving
# cells, because the model would count the clock port's driver into every arc and show hold at
# the level above as better.
rename ::set_driving_cell ::timing_model_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::timing_model_set_driving_cell ::set_driving_cell

# The model leaves out the exceptions between clk and apb_pclk, which all name both clocks. No
# port arc crosses between the two clocks, as the view check shows, so none is the tighter for it.
write_timing_model -library_name ${stem}_$corner -cell_name $top $out/${stem}_$corner.lib
puts "timing_model: wrote $out/${stem}_$corner.lib at speed grade $::env(SPEED_GRADE) on $spef"
