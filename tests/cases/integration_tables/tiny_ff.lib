/* Test view of scripts/integration_tables.py: a 20 x 10 um block "tiny". The TT view is written in ns
   and pF and the others in ps and fF, so that its figures in ps test the reading of units. */
library (tiny_ff) {
  comment : "hand-written test view of the integration tables script";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_voltage : 0.77;
  nom_temperature : 0.0;

  lu_table_template(load_4) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 2.00000, 4.00000, 8.00000");
  }
  type ("a_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("b_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("s_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("s_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("tiny") {
    area : 200.0 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.00000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("60.00000");
        }
        cell_fall(scalar) {
          values("66.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("90.00000");
        }
        cell_fall(scalar) {
          values("96.00000");
        }
      }
    }
    pin("en") {
      direction : input;
      capacitance : 0.4;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0;
    }
    bus("a_data") {
      bus_type : a_data;
      direction : input;
      pin("a_data[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("3.60000");
          }
          fall_constraint(scalar) {
            values("2.40000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("18.00000");
          }
          fall_constraint(scalar) {
            values("13.20000");
          }
        }
      }
      pin("a_data[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("3.00000");
          }
          fall_constraint(scalar) {
            values("4.80000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("12.00000");
          }
          fall_constraint(scalar) {
            values("15.00000");
          }
        }
      }
    }
    bus("b_out") {
      bus_type : b_out;
      direction : output;
      pin("b_out[1]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("126.00000,132.00000,144.00000,168.00000");
          }
          cell_fall(load_4) {
            values("120.00000,126.00000,138.00000,162.00000");
          }
        }
      }
      pin("b_out[0]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("120.00000,126.00000,138.00000,162.00000");
          }
          cell_fall(load_4) {
            values("114.00000,120.00000,132.00000,156.00000");
          }
        }
      }
    }
    pin("b_valid") {
      direction : output;
      capacitance : 0.1;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_4) {
          values("180.00000,186.00000,198.00000,222.00000");
        }
        cell_fall(load_4) {
          values("174.00000,180.00000,192.00000,216.00000");
        }
      }
    }
    bus("s_in") {
      bus_type : s_in;
      direction : input;
      pin("s_in[3]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("3.60000");
          }
          fall_constraint(scalar) {
            values("1.20000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("7.80000");
          }
          fall_constraint(scalar) {
            values("5.40000");
          }
        }
      }
      pin("s_in[2]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("3.00000");
          }
          fall_constraint(scalar) {
            values("1.20000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("7.20000");
          }
          fall_constraint(scalar) {
            values("5.40000");
          }
        }
      }
      pin("s_in[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("2.40000");
          }
          fall_constraint(scalar) {
            values("1.20000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("6.60000");
          }
          fall_constraint(scalar) {
            values("5.40000");
          }
        }
      }
      pin("s_in[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("1.80000");
          }
          fall_constraint(scalar) {
            values("1.20000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("6.00000");
          }
          fall_constraint(scalar) {
            values("5.40000");
          }
        }
      }
    }
    bus("s_out") {
      bus_type : s_out;
      direction : output;
      pin("s_out[3]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("61.80000,67.80000,79.80000,103.80000");
          }
          cell_fall(load_4) {
            values("58.80000,64.80000,76.80000,100.80000");
          }
        }
      }
      pin("s_out[2]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("61.20000,67.20000,79.20000,103.20000");
          }
          cell_fall(load_4) {
            values("58.20000,64.20000,76.20000,100.20000");
          }
        }
      }
      pin("s_out[1]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("60.60000,66.60000,78.60000,102.60000");
          }
          cell_fall(load_4) {
            values("57.60000,63.60000,75.60000,99.60000");
          }
        }
      }
      pin("s_out[0]") {
        direction : output;
        capacitance : 0.1;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load_4) {
            values("60.00000,66.00000,78.00000,102.00000");
          }
          cell_fall(load_4) {
            values("57.00000,63.00000,75.00000,99.00000");
          }
        }
      }
    }
  }
}
