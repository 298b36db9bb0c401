/* Clock gate whose open gate clock arc has a condition */
library (flat_seq_gated) {
  cell (ICGx1_ASAP7_75t_R) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
    pin (CLK) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
