# Flow settings by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs [lmap vt $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set site asap7sc7p5t

# Liberty at the slow corner
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_lib_dir $platform_dir/lib/NLDM
if {[info exists ::env(MACRO_LIB_DIR)]} { set macro_lib_dir $::env(MACRO_LIB_DIR) }
set macro_libs [lmap name $macro_masters { string cat $macro_lib_dir/$name.lib }]
lappend slow_libs {*}$macro_libs

# Liberty at the fast corner, for hold
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend fast_libs {*}$macro_libs

# cells that no step may add; SLVT may go where the 1.2 GHz paths need it, and the leakage
# step after each setup repair takes it back where the slack allows
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# threads; placement and routing pin theirs in the outline's settings
set threads 4

# die and core: the core margin is common, and the outline's settings below give the rest
set core_margin 2.16

# keep-outs around macros and along their pin edges
set macro_halo 2.16
set pin_edge_keepout 4.0
# The narrowest row piece kept. The 3.47 um channels between banks 1 and 3 and the result
# buffers hold rows for the result buffers' clock gates, and slivers between two pin edges go.
set row_min_width 3.24

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2

# signal routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.3
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.5
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.192
set m7_offset 1.0
set m7_pitch 10.8
set m8_width 1.6
set m8_spacing 1.0
set m8_offset 1.0
set m8_pitch 5.4
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set macro_m5_offset 1.0

# M9 straps under the bumps, one rail every 2.5 um, so that each bump footprint holds four of its own rail
set m9_width 1.5
set m9_spacing 1.0
set m9_pitch 5.0
set bump_pitch 50.0
set bump_footprint 20.0
# the grid note's drop budget rests on six bumps a rail
set bumps_per_rail 6

# placement; the outline's settings give the density
# width of the band along the east edge that holds the group output head, in um; the plan derives it
set head_band_width 12.0
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_R
set synchroniser_flops {*sync*stage* *stage1_q*}

# leakage recovery after each setup repair, LVT to RVT and SLVT to LVT
# A batch lets a path take one move for each 10 ps of its slack beyond the margin, about what
# RVT adds to a small cell at SS. Placement times ideal clocks and repairs to zero slack, and the
# tree then takes about 42 ps from the worst endpoints (clock gate enables), so the step there
# keeps the clock step's 30 ps and that. The clock cells' names check the trace of the clock network.
set leakage_moves {L R SL L}
set leakage_move_cost 10.0
set leakage_batch_size 1000
set place_leakage_margin 75
set clock_cell_names {clkbuf* clkload* sram_trunk_buffer_* sram_clock_buffer_* sram_repeater* sram_pad_buffer* apb_clock_delay*}

# grid estimate, before the workload's activity exists
set estimate_activity 0.2
set estimate_macro_mw {fakeram_256x128 4.0 fakeram7_256x32 1.5 fakeram7_64x256 3.0}
set supply_volts 0.63

# spare cells, a group for a late fix of the control logic, in kind, master and count; the
# plan derives the mix and the spread
set spare_group {nand2 NAND2x1 4 nor2 NOR2x1 4 aoi22 AOI22x1 2 oai22 OAI22x1 2 xor2 XOR2x1 2 xnor2 XNOR2x1 2
  inv1 INVx1 2 inv3 INVx3 2 buf2 BUFx2 1 buf4 BUFx4 1 flop SDFHx1 2}
set spare_flavour L
set spare_min_percent 1.0
set spare_count_margin 1.15
set spare_max_distance 30.0
set spare_group_spread 7.0
set spare_gate_keepout 3.0
set spare_label_radius 12.0

# squarer full adder sums with several loads
set adder_split_buffer BUFx2_ASAP7_75t_L

# clock tree, with wires estimated on M5 where the trunks will run
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set sram_trunk_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_branch_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set sram_pad_buffer BUFx2_ASAP7_75t_L
set sram_pad_delay 32.0
set sram_repeat_distance 75.0
# The slew that a branch buffer may leave at its loads: the SDC's clock path limit of 75 ps less
# the 5 ps that the plan keeps under it at SS, less 2 ps for what a reroute of the branch moves it
set sram_clock_slew_aim 68.0
set sram_lead_tolerance 5.0
set apb_clock_delay_cell BUFx2_ASAP7_75t_R

# Scan order after the tree: the largest step up the clock, in ps at the fast corner, from one
# clock leaf to the next along a chain, about the spread of arrivals within one leaf
set scan_order_window 1.0

# repair after the tree, in ps
set setup_margin 30
set hold_margin 16
set recover_power_percent 100

# routing; the outline's settings pin the threads
set route_setup_limit -20.0
set route_hold_limit -5.0
set route_setup_margin 27
set route_hold_margin 15

# Decaps go in after the repair at global route, ahead of the detailed route, which then sees
# their M1. Each takes the flavour of its west neighbour, and fillers take the gaps left over.
set decap_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_masters [concat {*}[lmap vt $vt_flavours { lmap name $decap_cells { string cat ${name}_ASAP7_75t_$vt } }]]

# Sites kept free of decaps for the ECO's hold buffers: release 1.1's ECO count in each unit,
# times the factor, in chunks of eight sites (a BUFx4 and one site); and a margin round each
# spare group in x and y, in um, for the wiring of a metal-only fix. The plan derives both.
set eco_hold_counts {admission 171 apb 7 binning 133 collector 241 config 50 lane0 26 lane1 5 lane2 54
  lane3 21 output 112 result 111 sequencer 105}
set eco_hold_chunk_sites 8
set eco_hold_reserve_factor 1.5
set spare_decap_keepout {1.08 0.54}

# Fill each row with fillers of every flavour, since a row takes the implant of its neighbours.
set filler_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ECO on the routed database, in ps
set eco_hold_margin 15.5
set eco_setup_margin 25.5
# Rounds of repair at most, and the hold under which a round repairs again: the +14 ps target with
# 0.5 ps to spare
set eco_rounds 4
set eco_hold_floor 14.5
# The clk register spread at SS that the route stage aims for on the extracted layout, by the
# flavour of the cells that drive the earliest and the latest registers, under the 20.9 ps bound,
# and the most cells that it moves
set clock_spread_aim 20.0
set clock_spread_moves 40

# The ECO round's hold buffers and new wires took 1.7 ps from the paths that the leakage step had
# left at the setup margin, and no setup repair follows, so the step there keeps 28 ps.
set eco_leakage_margin 28.0

# The outline's own settings, last, so that they stand in one place: flow/outline_block.tcl for the
# block (captiva_bq and captiva_bq_1200) and flow/outline_compact.tcl for the compact derivative
# (captiva_bq_compact). The Makefile names the outline in FLOW_OUTLINE.
if {![info exists ::env(FLOW_OUTLINE)] || $::env(FLOW_OUTLINE) ni {block compact}} {
  error "settings: FLOW_OUTLINE must name an outline, block or compact"
}
source [file join [file dirname [info script]] outline_$::env(FLOW_OUTLINE).tcl]
