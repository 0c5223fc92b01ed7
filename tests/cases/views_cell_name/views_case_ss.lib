library (views_case_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;

  cell (views_block) {
    area : 87.09;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (a) {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("25");
        }
        fall_constraint (scalar) {
          values ("25");
        }
      }
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("12");
        }
        fall_transition (scalar) {
          values ("12");
        }
      }
    }
  }
}
