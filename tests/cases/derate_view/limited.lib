library (block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  default_max_transition : 300;
  cell (block) {
    pin("data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("140.00000");
        }
        fall_constraint(scalar) {
          values("148.00000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-125.00000");
        }
        fall_constraint(scalar) {
          values("-120.00000");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
    }
  }
}
