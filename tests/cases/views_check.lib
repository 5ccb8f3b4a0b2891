library (views_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);
  type (bits_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (bits_1) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell (views_case) {
    area : 4200;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("0.5"); }
        fall_constraint (scalar) { values ("0.5"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("1.0"); }
        fall_constraint (scalar) { values ("1.0"); }
      }
    }
    pin (axi_clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing () {
        related_pin : "axi_clk";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("0.5"); }
        fall_constraint (scalar) { values ("0.5"); }
      }
      timing () {
        related_pin : "axi_clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("1.0"); }
        fall_constraint (scalar) { values ("1.0"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (axi_rst_n) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "axi_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (cube_valid) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (cube_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.4"); }
        cell_fall (scalar) { values ("0.4"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin (s_axi_awvalid) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "axi_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "axi_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (s_axi_bvalid) {
      direction : output;
      timing () {
        related_pin : "axi_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.4"); }
        cell_fall (scalar) { values ("0.4"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin (zone_ready) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (zone_irq) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.4"); }
        cell_fall (scalar) { values ("0.4"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    bus (scan_in) {
      bus_type : bits_2;
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    bus (scan_out) {
      bus_type : bits_1;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.4"); }
        cell_fall (scalar) { values ("0.4"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.01;
    }
  }
}
