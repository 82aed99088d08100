/* View check case at SS */
library (captiva_bq_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(clock_to_output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,2.88,11.52,46.08");
  }
  lu_table_template(transition) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,2.88,11.52,46.08");
  }
  type ("apb_prdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("pt_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("captiva_bq") {
    area : 520.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("apb_pclk") {
      direction : input;
      clock : true;
      capacitance : 3.1;
      timing() {
        related_pin : "apb_pclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("400");
        }
        fall_constraint(scalar) {
          values("400");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "apb_pclk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("133,137", \
                 "135,127");
        }
        fall_constraint(check) {
          values("135,139", \
                 "137,129");
        }
      }
      timing() {
        related_pin : "apb_pclk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("360,364", \
                 "362,367");
        }
        fall_constraint(check) {
          values("362,366", \
                 "364,369");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 25.5;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("400");
        }
        fall_constraint(scalar) {
          values("400");
        }
      }
    }
    pin("grp_valid") {
      direction : output;
      capacitance : 0.61;
      max_capacitance : 46.08;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("302,315.47,363.89,512.79", \
                 "306.8,320.27,368.69,517.59");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("298,311.47,359.89,508.79", \
                 "302.8,316.27,364.69,513.59");
        }
        fall_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("320,333.47,381.89,530.79", \
                 "324.8,338.27,386.69,535.59");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("316,329.47,377.89,526.79", \
                 "320.8,334.27,382.69,531.59");
        }
        fall_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
      }
    }
    pin("pt_ready") {
      direction : output;
      capacitance : 0.52;
      max_capacitance : 46.08;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("312,325.99,374.37,523.09", \
                 "316.8,330.79,379.17,527.89");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("308,321.99,370.37,519.09", \
                 "312.8,326.79,375.17,523.89");
        }
        fall_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("330,343.99,392.37,541.09", \
                 "334.8,348.79,397.17,545.89");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("326,339.99,388.37,537.09", \
                 "330.8,344.79,393.17,541.89");
        }
        fall_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
      }
    }
    pin("pt_valid") {
      direction : input;
      capacitance : 0.84;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("84,88", \
                 "86,78");
        }
        fall_constraint(check) {
          values("79,83", \
                 "81,73");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("120,124", \
                 "122,127");
        }
        fall_constraint(check) {
          values("131,135", \
                 "133,138");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("52,56", \
                 "54,46");
        }
        fall_constraint(check) {
          values("45,49", \
                 "47,39");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("30,34", \
                 "32,37");
        }
        fall_constraint(check) {
          values("41,45", \
                 "43,48");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.2;
    }
    bus("apb_prdata") {
      bus_type : apb_prdata;
      pin("apb_prdata[0]") {
        direction : output;
        capacitance : 0.4;
        max_capacitance : 46.08;
        timing() {
          related_pin : "apb_pclk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("422,436.7,485.01,633.48", \
                   "426.8,441.5,489.81,638.28");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("418,432.7,481.01,629.48", \
                   "422.8,437.5,485.81,634.28");
          }
          fall_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
        }
        timing() {
          related_pin : "apb_pclk";
          timing_type : rising_edge;
          cell_rise(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("440,454.7,503.01,651.48", \
                   "444.8,459.5,507.81,656.28");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("436,450.7,499.01,647.48", \
                   "440.8,455.5,503.81,652.28");
          }
          fall_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
        }
      }
      pin("apb_prdata[1]") {
        direction : output;
        capacitance : 0.44;
        max_capacitance : 46.08;
        timing() {
          related_pin : "apb_pclk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("427,441.46,489.8,638.35", \
                   "431.8,446.26,494.6,643.15");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("423,437.46,485.8,634.35", \
                   "427.8,442.26,490.6,639.15");
          }
          fall_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
        }
        timing() {
          related_pin : "apb_pclk";
          timing_type : rising_edge;
          cell_rise(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("445,459.46,507.8,656.35", \
                   "449.8,464.26,512.6,661.15");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("441,455.46,503.8,652.35", \
                   "445.8,460.26,508.6,657.15");
          }
          fall_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
        }
      }
    }
    bus("pt_data") {
      bus_type : pt_data;
      pin("pt_data[0]") {
        direction : input;
        capacitance : 0.81;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
            values("58,62", \
                   "60,52");
          }
          fall_constraint(check) {
            values("50,54", \
                   "52,44");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("44,48", \
                   "46,51");
          }
          fall_constraint(check) {
            values("55,59", \
                   "57,62");
          }
        }
      }
      pin("pt_data[1]") {
        direction : input;
        capacitance : 0.82;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
            values("61,65", \
                   "63,55");
          }
          fall_constraint(check) {
            values("53,57", \
                   "55,47");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("47,51", \
                   "49,54");
          }
          fall_constraint(check) {
            values("58,62", \
                   "60,65");
          }
        }
      }
    }
  }
}
