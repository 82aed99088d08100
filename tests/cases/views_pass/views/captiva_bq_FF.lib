/* View check case at FF */
library (captiva_bq_FF) {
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
          values("220");
        }
        fall_constraint(scalar) {
          values("220");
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
          values("73.15,77.15", \
                 "75.15,67.15");
        }
        fall_constraint(check) {
          values("74.25,78.25", \
                 "76.25,68.25");
        }
      }
      timing() {
        related_pin : "apb_pclk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("198,202", \
                 "200,205");
        }
        fall_constraint(check) {
          values("199.1,203.1", \
                 "201.1,206.1");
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
          values("220");
        }
        fall_constraint(scalar) {
          values("220");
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
          values("166.1,173.51,200.14,282.04", \
                 "168.74,176.15,202.78,284.68");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("163.9,171.31,197.94,279.84", \
                 "166.54,173.95,200.58,282.48");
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
          values("176,183.41,210.04,291.94", \
                 "178.64,186.05,212.68,294.58");
        }
        rise_transition(transition) {
          index_1("0.61,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.61,2.88,11.52,46.08");
          values("173.8,181.21,207.84,289.74", \
                 "176.44,183.85,210.48,292.38");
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
          values("171.6,179.3,205.9,287.7", \
                 "174.24,181.94,208.54,290.34");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("169.4,177.1,203.7,285.5", \
                 "172.04,179.74,206.34,288.14");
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
          values("181.5,189.2,215.8,297.6", \
                 "184.14,191.84,218.44,300.24");
        }
        rise_transition(transition) {
          index_1("0.52,2.88,11.52,46.08");
          values("6,12,31,110");
        }
        cell_fall(clock_to_output) {
          index_2("0.52,2.88,11.52,46.08");
          values("179.3,187,213.6,295.4", \
                 "181.94,189.64,216.24,298.04");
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
          values("46.2,50.2", \
                 "48.2,40.2");
        }
        fall_constraint(check) {
          values("43.45,47.45", \
                 "45.45,37.45");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("66,70", \
                 "68,73");
        }
        fall_constraint(check) {
          values("72.05,76.05", \
                 "74.05,79.05");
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
          values("28.6,32.6", \
                 "30.6,22.6");
        }
        fall_constraint(check) {
          values("24.75,28.75", \
                 "26.75,18.75");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("16.5,20.5", \
                 "18.5,23.5");
        }
        fall_constraint(check) {
          values("22.55,26.55", \
                 "24.55,29.55");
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
            values("232.1,240.18,266.76,348.41", \
                   "234.74,242.82,269.4,351.05");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("229.9,237.98,264.56,346.21", \
                   "232.54,240.62,267.2,348.85");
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
            values("242,250.08,276.66,358.31", \
                   "244.64,252.72,279.3,360.95");
          }
          rise_transition(transition) {
            index_1("0.4,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.4,2.88,11.52,46.08");
            values("239.8,247.88,274.46,356.11", \
                   "242.44,250.52,277.1,358.75");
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
            values("234.85,242.8,269.39,351.09", \
                   "237.49,245.44,272.03,353.73");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("232.65,240.6,267.19,348.89", \
                   "235.29,243.24,269.83,351.53");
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
            values("244.75,252.7,279.29,360.99", \
                   "247.39,255.34,281.93,363.63");
          }
          rise_transition(transition) {
            index_1("0.44,2.88,11.52,46.08");
            values("6,12,31,110");
          }
          cell_fall(clock_to_output) {
            index_2("0.44,2.88,11.52,46.08");
            values("242.55,250.5,277.09,358.79", \
                   "245.19,253.14,279.73,361.43");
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
            values("31.9,35.9", \
                   "33.9,25.9");
          }
          fall_constraint(check) {
            values("27.5,31.5", \
                   "29.5,21.5");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("24.2,28.2", \
                   "26.2,31.2");
          }
          fall_constraint(check) {
            values("30.25,34.25", \
                   "32.25,37.25");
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
            values("33.55,37.55", \
                   "35.55,27.55");
          }
          fall_constraint(check) {
            values("29.15,33.15", \
                   "31.15,23.15");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("25.85,29.85", \
                   "27.85,32.85");
          }
          fall_constraint(check) {
            values("31.9,35.9", \
                   "33.9,38.9");
          }
        }
      }
    }
  }
}
