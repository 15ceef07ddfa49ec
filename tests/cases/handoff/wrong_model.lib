library (tiny_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  lu_table_template(loads) {
    variable_1 : total_output_net_capacitance;
    index_1("1, 4, 16");
  }

  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("a") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("250");
        }
        fall_constraint(scalar) {
          values("250");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-200");
        }
        fall_constraint(scalar) {
          values("-200");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(loads) {
          values("300, 310, 350");
        }
        rise_transition(loads) {
          values("10, 20, 60");
        }
        cell_fall(loads) {
          values("300, 310, 350");
        }
        fall_transition(loads) {
          values("10, 20, 60");
        }
      }
    }
  }
}
