/* Test view of scripts/integration_tables.py: a 20 x 10 um block "tiny". The TT view is written in ns
   and pF and the others in ps and fF, so that its figures in ps test the reading of units. */
library (tiny_ss) {
  comment : "hand-written test view of the integration tables script";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_voltage : 0.63;
  nom_temperature : 100.0;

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
          values("100.00000");
        }
        cell_fall(scalar) {
          values("110.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.00000");
        }
        cell_fall(scalar) {
          values("160.00000");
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
            values("6.00000");
          }
          fall_constraint(scalar) {
            values("4.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("30.00000");
          }
          fall_constraint(scalar) {
            values("22.00000");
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
            values("5.00000");
          }
          fall_constraint(scalar) {
            values("8.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20.00000");
          }
          fall_constraint(scalar) {
            values("25.00000");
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
            values("210.00000,220.00000,240.00000,280.00000");
          }
          cell_fall(load_4) {
            values("200.00000,210.00000,230.00000,270.00000");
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
            values("200.00000,210.00000,230.00000,270.00000");
          }
          cell_fall(load_4) {
            values("190.00000,200.00000,220.00000,260.00000");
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
          values("300.00000,310.00000,330.00000,370.00000");
        }
        cell_fall(load_4) {
          values("290.00000,300.00000,320.00000,360.00000");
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
            values("6.00000");
          }
          fall_constraint(scalar) {
            values("2.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("13.00000");
          }
          fall_constraint(scalar) {
            values("9.00000");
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
            values("5.00000");
          }
          fall_constraint(scalar) {
            values("2.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("12.00000");
          }
          fall_constraint(scalar) {
            values("9.00000");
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
            values("4.00000");
          }
          fall_constraint(scalar) {
            values("2.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("11.00000");
          }
          fall_constraint(scalar) {
            values("9.00000");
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
            values("3.00000");
          }
          fall_constraint(scalar) {
            values("2.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10.00000");
          }
          fall_constraint(scalar) {
            values("9.00000");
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
            values("103.00000,113.00000,133.00000,173.00000");
          }
          cell_fall(load_4) {
            values("98.00000,108.00000,128.00000,168.00000");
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
            values("102.00000,112.00000,132.00000,172.00000");
          }
          cell_fall(load_4) {
            values("97.00000,107.00000,127.00000,167.00000");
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
            values("101.00000,111.00000,131.00000,171.00000");
          }
          cell_fall(load_4) {
            values("96.00000,106.00000,126.00000,166.00000");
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
            values("100.00000,110.00000,130.00000,170.00000");
          }
          cell_fall(load_4) {
            values("95.00000,105.00000,125.00000,165.00000");
          }
        }
      }
    }
  }
}
