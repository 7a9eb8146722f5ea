/* Clock gate whose enabled fall arc to GCLK carries no condition */
library (clock_gate_no_arc) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (ICG_CASE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N ";
    }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        cell_fall (scalar) { values ("10"); }
        fall_transition (scalar) { values ("8"); }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("12"); }
        rise_transition (scalar) { values ("10"); }
        cell_fall (scalar) { values ("10"); }
        fall_transition (scalar) { values ("8"); }
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
      capacitance : 0.5;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
      capacitance : 0.5;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
      capacitance : 0.5;
    }
  }
}
