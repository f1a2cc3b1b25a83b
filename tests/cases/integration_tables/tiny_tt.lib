/* Test view of scripts/integration_tables.py: a 20 x 10 um block "tiny". The TT view is written in ns
   and pF and the others in ps and fF, so that its figures in ps test the reading of units. */
library (tiny_tt) {
  comment : "hand-written test view of the integration tables script";
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_voltage : 0.7;
  nom_temperature : 25.0;

  lu_table_template(load_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.00200, 0.00400, 0.00800");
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
      capacitance : 0.00200;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.08000");
        }
        cell_fall(scalar) {
          values("0.08800");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.12000");
        }
        cell_fall(scalar) {
          values("0.12800");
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
            values("0.00480");
          }
          fall_constraint(scalar) {
            values("0.00320");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.02400");
          }
          fall_constraint(scalar) {
            values("0.01760");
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
            values("0.00400");
          }
          fall_constraint(scalar) {
            values("0.00640");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.01600");
          }
          fall_constraint(scalar) {
            values("0.02000");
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
            values("0.16800,0.17600,0.19200,0.22400");
          }
          cell_fall(load_4) {
            values("0.16000,0.16800,0.18400,0.21600");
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
            values("0.16000,0.16800,0.18400,0.21600");
          }
          cell_fall(load_4) {
            values("0.15200,0.16000,0.17600,0.20800");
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
          values("0.24000,0.24800,0.26400,0.29600");
        }
        cell_fall(load_4) {
          values("0.23200,0.24000,0.25600,0.28800");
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
            values("0.00480");
          }
          fall_constraint(scalar) {
            values("0.00160");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.01040");
          }
          fall_constraint(scalar) {
            values("0.00720");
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
            values("0.00400");
          }
          fall_constraint(scalar) {
            values("0.00160");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.00960");
          }
          fall_constraint(scalar) {
            values("0.00720");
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
            values("0.00320");
          }
          fall_constraint(scalar) {
            values("0.00160");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.00880");
          }
          fall_constraint(scalar) {
            values("0.00720");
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
            values("0.00240");
          }
          fall_constraint(scalar) {
            values("0.00160");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.00800");
          }
          fall_constraint(scalar) {
            values("0.00720");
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
            values("0.08240,0.09040,0.10640,0.13840");
          }
          cell_fall(load_4) {
            values("0.07840,0.08640,0.10240,0.13440");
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
            values("0.08160,0.08960,0.10560,0.13760");
          }
          cell_fall(load_4) {
            values("0.07760,0.08560,0.10160,0.13360");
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
            values("0.08080,0.08880,0.10480,0.13680");
          }
          cell_fall(load_4) {
            values("0.07680,0.08480,0.10080,0.13280");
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
            values("0.08000,0.08800,0.10400,0.13600");
          }
          cell_fall(load_4) {
            values("0.07600,0.08400,0.10000,0.13200");
          }
        }
      }
    }
  }
}
