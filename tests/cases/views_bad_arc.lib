library (views_bad_arc) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (oleron) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.3;
    }
    pin (reg_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1.0;
    }
    pin (src_axi_rvalid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("217.78"); }
        fall_constraint (scalar) { values ("217.78"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("194.25"); }
        fall_constraint (scalar) { values ("194.25"); }
      }
    }
    pin (src_axi_rready) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("507.72"); }
        cell_fall (scalar) { values ("507.72"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
      /* the late arc is 1.1 times the 604.06 ps that the block's timing gives */
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("664.47"); }
        cell_fall (scalar) { values ("664.47"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
