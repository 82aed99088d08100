# Floorplan check case with one fault planted on purpose: the functional flop
# u_collector.count_q is on no chain. The spare flops spare_sequencer_0_flop_0 and
# spare_collector_1_flop_0 have D, SE and SI tied low and are on no chain by design.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN captiva_bq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 209520 ) ;
ROW ROW_222 asap7sc7p5t 2160 60000 N DO 2920 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 2160 100440 N DO 2920 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2160 105840 N DO 2920 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 2160 110160 N DO 2920 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 28080 2160 ) FN ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 99360 2160 ) N ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 28080 118800 ) FN ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 99360 118800 ) N ;
    - u_result0.u_macro fakeram7_64x256 + FIXED ( 126576 2160 ) N ;
    - u_result1.u_macro fakeram7_64x256 + FIXED ( 126576 155520 ) N ;
    - u_table0.u_macro fakeram7_256x32 + FIXED ( 61776 2160 ) N ;
    - u_table1.u_macro fakeram7_256x32 + FIXED ( 74304 2160 ) FN ;
    - u_table2.u_macro fakeram7_256x32 + FIXED ( 61776 159840 ) N ;
    - u_table3.u_macro fakeram7_256x32 + FIXED ( 74304 159840 ) FN ;
    - u_apb.ctrl_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 100440 ) N ;
    - u_binning.index_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 100440 ) N ;
    - u_binning.phase_q SDFHx1_ASAP7_75t_R + PLACED ( 14000 100440 ) N ;
    - u_lane1.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 16000 100440 ) N ;
    - u_lane2.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 18000 100440 ) N ;
    - u_lane3.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 100440 ) N ;
    - u_lane4.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 22000 100440 ) N ;
    - u_lane6.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 24000 100440 ) N ;
    - u_core_reset_sync.sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 100440 ) N ;
    - u_lane7.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 28000 100440 ) N ;
    - u_lane5.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 100440 ) N ;
    - scan_lockup_latch DLLx1_ASAP7_75t_R + PLACED ( 32000 100440 ) N ;
    - u_collector.count_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 100440 ) N ;
    - u_sequencer.walk_q INVx1_ASAP7_75t_R + PLACED ( 60000 100440 ) N ;
    - spare_sequencer_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 105840 ) N ;
    - spare_sequencer_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 72000 105840 ) N ;
    - spare_collector_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 125000 105840 ) N ;
    - spare_collector_1_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 127000 105840 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 110160 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 7000 110160 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 9000 110160 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 11000 110160 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 13000 110160 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 15000 110160 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 17000 110160 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 19000 110160 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 72156 209270 ) N ;
    - pt_data[0] + NET pt_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 50940 209270 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 51900 209270 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 52940 209270 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 53900 209270 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 54940 209270 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 55900 209270 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 56940 209270 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 57900 209270 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 58940 209270 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 59900 209270 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 60940 209270 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 61900 209270 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 62940 209270 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 63900 209270 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 64940 209270 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 65900 209270 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 5306 2151 ) ( 5306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 10306 2151 ) ( 10306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 15306 2151 ) ( 15306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 20306 2151 ) ( 20306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 25306 2151 ) ( 25306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 30306 2151 ) ( 30306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 35306 2151 ) ( 35306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 40306 2151 ) ( 40306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 45306 2151 ) ( 45306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 50306 2151 ) ( 50306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 55306 2151 ) ( 55306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 60306 2151 ) ( 60306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 65306 2151 ) ( 65306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 70306 2151 ) ( 70306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 75306 2151 ) ( 75306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 80306 2151 ) ( 80306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 85306 2151 ) ( 85306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 90306 2151 ) ( 90306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 95306 2151 ) ( 95306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 100306 2151 ) ( 100306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 105306 2151 ) ( 105306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 110306 2151 ) ( 110306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 115306 2151 ) ( 115306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 120306 2151 ) ( 120306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 125306 2151 ) ( 125306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 130306 2151 ) ( 130306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 135306 2151 ) ( 135306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 140306 2151 ) ( 140306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 145306 2151 ) ( 145306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 150306 2151 ) ( 150306 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 155306 2151 ) ( 155306 203049 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 7806 2151 ) ( 7806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 12806 2151 ) ( 12806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 17806 2151 ) ( 17806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 22806 2151 ) ( 22806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 27806 2151 ) ( 27806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 32806 2151 ) ( 32806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 37806 2151 ) ( 37806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 42806 2151 ) ( 42806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 47806 2151 ) ( 47806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 52806 2151 ) ( 52806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 57806 2151 ) ( 57806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 62806 2151 ) ( 62806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 67806 2151 ) ( 67806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 72806 2151 ) ( 72806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 77806 2151 ) ( 77806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 82806 2151 ) ( 82806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 87806 2151 ) ( 87806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 92806 2151 ) ( 92806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 97806 2151 ) ( 97806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 102806 2151 ) ( 102806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 107806 2151 ) ( 107806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 112806 2151 ) ( 112806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 117806 2151 ) ( 117806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 122806 2151 ) ( 122806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 127806 2151 ) ( 127806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 132806 2151 ) ( 132806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 137806 2151 ) ( 137806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 142806 2151 ) ( 142806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 147806 2151 ) ( 147806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 152806 2151 ) ( 152806 203049 )
      NEW M9 1500 + SHAPE STRIPE ( 157806 2151 ) ( 157806 203049 ) ;
END SPECIALNETS
NETS 33 ;
    - chain0_0 ( PIN scan_in[0] ) ( u_apb.ctrl_q SI ) + USE SIGNAL ;
    - chain0_1 ( u_apb.ctrl_q QN ) ( scan_lockup_latch D ) + USE SIGNAL ;
    - chain0_2 ( scan_lockup_latch Q ) ( u_binning.index_q SI ) + USE SIGNAL ;
    - chain0_out ( u_binning.index_q QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - chain1_0 ( PIN scan_in[1] ) ( u_lane1.hit_q SI ) + USE SIGNAL ;
    - chain1_1 ( u_lane1.hit_q QN ) ( u_binning.phase_q SI ) + USE SIGNAL ;
    - chain1_out ( u_binning.phase_q QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - chain2_0 ( PIN scan_in[2] ) ( u_lane2.hit_q SI ) + USE SIGNAL ;
    - chain2_out ( u_lane2.hit_q QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - chain3_0 ( PIN scan_in[3] ) ( u_lane3.hit_q SI ) + USE SIGNAL ;
    - chain3_out ( u_lane3.hit_q QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - chain4_0 ( PIN scan_in[4] ) ( u_lane4.hit_q SI ) + USE SIGNAL ;
    - chain4_out ( u_lane4.hit_q QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 Y ) + USE SIGNAL ;
    - chain5_0 ( PIN scan_in[5] ) ( u_core_reset_sync.sync_stage1 SI ) + USE SIGNAL ;
    - chain5_1 ( u_core_reset_sync.sync_stage1 QN ) ( u_lane5.hit_q SI ) + USE SIGNAL ;
    - chain5_out ( u_lane5.hit_q QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer_5 Y ) + USE SIGNAL ;
    - chain6_0 ( PIN scan_in[6] ) ( u_lane6.hit_q SI ) + USE SIGNAL ;
    - chain6_out ( u_lane6.hit_q QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_buffer_6 Y ) + USE SIGNAL ;
    - chain7_0 ( PIN scan_in[7] ) ( u_lane7.hit_q SI ) + USE SIGNAL ;
    - chain7_out ( u_lane7.hit_q QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_buffer_7 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_binning.index_q CLK ) ( u_binning.phase_q CLK ) ( u_lane1.hit_q CLK ) ( u_lane2.hit_q CLK )
      ( u_lane3.hit_q CLK ) ( u_lane4.hit_q CLK ) ( u_lane5.hit_q CLK ) ( u_lane6.hit_q CLK ) ( u_lane7.hit_q CLK )
      ( u_core_reset_sync.sync_stage1 CLK ) ( u_collector.count_q CLK ) ( spare_sequencer_0_flop_0 CLK )
      ( spare_collector_1_flop_0 CLK ) + USE CLOCK ;
    - count_d ( u_sequencer.walk_q Y ) ( u_collector.count_q D ) + USE SIGNAL ;
    - count_q ( u_collector.count_q QN ) ( u_sequencer.walk_q A ) + USE SIGNAL ;
    - spare_sequencer_0_low ( spare_sequencer_0_tie_0 L ) ( spare_sequencer_0_flop_0 D )
      ( spare_sequencer_0_flop_0 SE ) ( spare_sequencer_0_flop_0 SI ) + USE SIGNAL ;
    - spare_collector_1_low ( spare_collector_1_tie_0 L ) ( spare_collector_1_flop_0 D )
      ( spare_collector_1_flop_0 SE ) ( spare_collector_1_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
