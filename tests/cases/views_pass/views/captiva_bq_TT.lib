/* View check case at TT */
library (captiva_bq_TT) {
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
          values("288");
        }
        fall_constraint(scalar) {
          values("288");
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
          values("95.76,99.76", \
                 "97.76,89.76");
        }
        fall_constraint(check) {
          values("97.2,101.2", \
                 "99.2,91.2");
        }
      }
      timing() {
        related_pin : "apb_pclk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("259.2,263.2", \
                 "261.2,266.2");
        }
        fall_constraint(check) {
          values("260.64,264.64", \
                 "262.64,267.64");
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
          values("288");
        }
        fall_constraint(scalar) {
          values("288");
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
          values("217.44,227.14,262,369.21", \
                 "220.9,230.59,265.46,372.67");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("214.56,224.26,259.12,366.33", \
                 "218.02,227.71,262.58,369.79");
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
          values("230.4,240.1,274.96,382.17", \
                 "233.86,243.55,278.42,385.63");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("227.52,237.22,272.08,379.29", \
                 "230.98,240.67,275.54,382.75");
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
          values("224.64,234.71,269.55,376.62", \
                 "228.1,238.17,273,380.08");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("221.76,231.83,266.67,373.74", \
                 "225.22,235.29,270.12,377.2");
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
          values("237.6,247.67,282.51,389.58", \
                 "241.06,251.13,285.96,393.04");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("234.72,244.79,279.63,386.7", \
                 "238.18,248.25,283.08,390.16");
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
          values("60.48,64.48", \
                 "62.48,54.48");
        }
        fall_constraint(check) {
          values("56.88,60.88", \
                 "58.88,50.88");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("86.4,90.4", \
                 "88.4,93.4");
        }
        fall_constraint(check) {
          values("94.32,98.32", \
                 "96.32,101.32");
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
          values("37.44,41.44", \
                 "39.44,31.44");
        }
        fall_constraint(check) {
          values("32.4,36.4", \
                 "34.4,26.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("21.6,25.6", \
                 "23.6,28.6");
        }
        fall_constraint(check) {
          values("29.52,33.52", \
                 "31.52,36.52");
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
            values("303.84,314.42,349.21,456.11", \
                   "307.3,317.88,352.66,459.56");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("300.96,311.54,346.33,453.23", \
                   "304.42,315,349.78,456.68");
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
            values("316.8,327.38,362.17,469.07", \
                   "320.26,330.84,365.62,472.52");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("313.92,324.5,359.29,466.19", \
                   "317.38,327.96,362.74,469.64");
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
            values("307.44,317.85,352.65,459.61", \
                   "310.9,321.31,356.11,463.07");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("304.56,314.97,349.77,456.73", \
                   "308.02,318.43,353.23,460.19");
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
            values("320.4,330.81,365.61,472.57", \
                   "323.86,334.27,369.07,476.03");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("317.52,327.93,362.73,469.69", \
                   "320.98,331.39,366.19,473.15");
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
            values("41.76,45.76", \
                   "43.76,35.76");
          }
          fall_constraint(check) {
            values("36,40", \
                   "38,30");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("31.68,35.68", \
                   "33.68,38.68");
          }
          fall_constraint(check) {
            values("39.6,43.6", \
                   "41.6,46.6");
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
            values("43.92,47.92", \
                   "45.92,37.92");
          }
          fall_constraint(check) {
            values("38.16,42.16", \
                   "40.16,32.16");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("33.84,37.84", \
                   "35.84,40.84");
          }
          fall_constraint(check) {
            values("41.76,45.76", \
                   "43.76,48.76");
          }
        }
      }
    }
  }
}
