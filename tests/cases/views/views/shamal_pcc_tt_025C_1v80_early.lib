library (shamal_pcc_tt_025C_1v80_early) {
  comment : "Hand-written view of a two-register block at tt_025C_1v80 for the views check tests. Clock-to-output arcs are the early (minimum) arrivals. Paths through the SRAM macros use the kit's typical-only SRAM timing at every corner, derated by 10%.";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;

  lu_table_template(port_load) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050, 0.02000, 0.20000");
  }

  cell ("shamal_pcc") {
    area : 100.000;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.00200;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.80000");
        }
        cell_fall(scalar) {
          values("0.80000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.20000");
        }
        cell_fall(scalar) {
          values("1.20000");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 0.00200;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.30000");
        }
        fall_constraint(scalar) {
          values("0.30000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.50000");
        }
        fall_constraint(scalar) {
          values("0.50000");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(port_load) {
          index_1("0.00050, 0.02000, 0.20000");
          values("1.80000, 1.80000, 1.80000");
        }
        rise_transition(port_load) {
          index_1("0.00050, 0.02000, 0.20000");
          values("0.10000, 0.10000, 0.10000");
        }
        cell_fall(port_load) {
          index_1("0.00050, 0.02000, 0.20000");
          values("1.80000, 1.80000, 1.80000");
        }
        fall_transition(port_load) {
          index_1("0.00050, 0.02000, 0.20000");
          values("0.10000, 0.10000, 0.10000");
        }
      }
    }
  }
}
