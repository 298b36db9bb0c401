/* Small timing view of one block, for the view reader's tests */
library (views_block_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_block") {
    area : 58.320;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("data[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
    }
    pin("valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50");
        }
        cell_fall(scalar) {
          values("50");
        }
        rise_transition(scalar) {
          values("10");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
}
