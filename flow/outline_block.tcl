# Outline of the block, captiva_bq: closed at the 1.2 GHz grade and signed off at both grades
# Every setting that differs between the block and the compact derivative stands here and in
# flow/outline_compact.tcl; flow/settings.tcl sources the one that FLOW_OUTLINE names.
set outline_name block
set layout_name captiva_bq

# die and core, sized for 52% at the first synthesis and 1.3 times taller than wide: a die of
# 162.0 x 209.52 um (33,943 um2), the specification's outline at RTL freeze
set core_width 157.68
set core_height 205.2
set target_utilisation 52.0
# The outline stays as it was sized, so later RTL may fill more of it; the floorplan check
# allows the synthesis of release 1.5 (54.7%) and a little more.
set start_utilisation_min 50.0
set start_utilisation_max 56.0
set placed_utilisation_max 70.0
set die_area_max 33943

# Columns from west to east. The floorplan derives the macro positions from the core, the macro
# sizes and these widths, in um: the west strip from the core's west edge to banks 0 and 2; the
# gap from those banks' east edge to tables 0 and 2; the gap between the two table columns,
# where the clock enters; and the east side from banks 1 and 3 to the core's east edge (east
# banks, the channel, the result buffers and the head band). The gap from tables 1 and 3 to banks
# 1 and 3 is what remains.
set west_strip 26.784
set west_gap 17.84
set clock_gap 4.32
set east_side 61.776

# global placement density
set place_density 0.62

# threads, pinned, since a run repeats exactly only at a fixed count
set place_threads 8
set route_threads 8

# SRAM clock leads that the ECO steps again, when they miss their targets by more than this, in ps
set eco_lead_tolerance 8.0

# the outline's pins, bump map and SRAM clock leads, in flow/
set pin_file pins.csv
set bump_file bumps.csv
set sram_lead_file sram_leads.csv
