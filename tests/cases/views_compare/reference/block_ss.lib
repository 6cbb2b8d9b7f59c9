library (block_ss) {
  comment : "Small timing view for the view comparison tests";
  time_unit : "1ns";
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0021;
    }
    pin (data) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.250"); }
        rise_transition (scalar) { values ("0.110"); }
      }
    }
  }
}
