# Outline of the compact derivative, captiva_bq_compact: closed and signed off at the 1.067 GHz grade
# Every setting that differs between the block and the compact derivative stands here and in
# flow/outline_block.tcl; flow/settings.tcl sources the one that FLOW_OUTLINE names.
set outline_name compact
set layout_name captiva_bq_compact

# Die and core, sized from row area: at most 29,500 um2 and 1.3 times taller than wide within one
# row, on the 0.432 um column and 2.16 um row grid. A die of 150.768 x 194.4 um (29,309 um2).
set core_width 146.448
set core_height 190.08
# starting utilisation in the flow's sense, cells and macros over the core
set target_utilisation 61.0
set start_utilisation_min 58.0
set start_utilisation_max 64.0
set placed_utilisation_max 78.0
set die_area_max 29500

# Columns from west to east, as for the block. The width comes off the west strip (8.208 um), the
# bank to table gap on the west side (1.728 um) and the gap on the east side (1.296 um), which the
# floorplan derives. The west gap keeps two pin strips of 6.16 um and a 3.79 um strip of rows for
# the clock gates of banks 0 and 2 and tables 0 and 2, which otherwise sit 20 to 33 um from their
# clock pins. The east side keeps the block's widths.
set west_strip 18.576
set west_gap 16.112
set clock_gap 4.32
set east_side 61.776

# global placement density, from the row fill at synthesis
set place_density 0.75

# threads, pinned, and fewer than the block's, so that both layouts build side by side
set place_threads 6
set route_threads 6

# SRAM clock leads that the ECO steps again, when they miss their targets by more than this, in ps.
# Each round routes the branch again, which moves table 3's lead by up to 20 ps, so at 8 ps the
# rounds walk its branch onto the root's net and past its target.
set eco_lead_tolerance 10.0

# the outline's pins, bump map and SRAM clock leads, in flow/
set pin_file pins_compact.csv
set bump_file bumps_compact.csv
set sram_lead_file sram_leads_compact.csv
