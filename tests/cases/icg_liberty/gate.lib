/* Hand-written case for flow/icg_liberty.py: one clock gate in the shape of the kit's
   sequential views (a CLK to GCLK arc under the held-enable condition, a pulse width check
   and a power group under the same condition) and one register, which stays as it is. */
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
        when : "(ENA) + (!ENA * SE)";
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
