/* Bad case for flow/icg_liberty.py: gate.lib with the condition taken off the clock gate's
   CLK to GCLK arc, so the script must stop. */
library (icg_case) {
  cell (ICGx1_CASE) {
    pin (CLK) {
      direction : input;
      clock : true;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        when : "(ENA) + (!ENA * SE)";
      }
    }
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
  cell (DFF_CASE) {
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
