/* Hand-made case for scripts/view_checks.py */
library (case_slow) {
  time_unit : "1ps";
  cell (case) {
    pin ("data") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("11.5,13.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        sdf_cond : "late";
        rise_constraint(template_1) {
 values("6.0,7.0");
        }
      }
    }
    pin ("result") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("40.0,44.0");
        }
      }
    }
  }
}
