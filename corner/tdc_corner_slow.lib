library (tdc_corner_slow_1p08V_125C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 30 ;
  slew_upper_threshold_pct_rise : 70 ;
  slew_lower_threshold_pct_fall : 30 ;
  slew_upper_threshold_pct_fall : 70 ;
  slew_derate_from_library : 1 ;
  nom_process : 1 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125.0 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1 ;
    voltage : 1.08 ;
    temperature : 125.0 ;
  }
  default_operating_conditions : slow_1p08V_125C ;
  voltage_map (VDD, 1.08) ;
  voltage_map (VSS, 0.0) ;
  default_max_transition : 1.0 ;
  default_fanout_load : 1 ;
  default_input_pin_cap : 0.005 ;
  default_output_pin_cap : 0.0 ;
  default_inout_pin_cap : 0.0 ;
  default_cell_leakage_power : 0 ;
  default_leakage_power_density : 0 ;
  type (bus16) {
    base_type : array ;
    data_type : bit ;
    bit_width : 16 ;
    bit_from : 15 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus36) {
    base_type : array ;
    data_type : bit ;
    bit_width : 36 ;
    bit_from : 35 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus180) {
    base_type : array ;
    data_type : bit ;
    bit_width : 180 ;
    bit_from : 179 ;
    bit_to : 0 ;
    downto : true ;
  }
  cell (tdc_corner) {
    area : 379739.4 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;
    cell_leakage_power : 20000000.0 ;
    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }
    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.012 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
    bus (disc) {
      bus_type : bus36 ;
      direction : input ;
      capacitance : 0.020 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
    bus (cb_cfg) {
      bus_type : bus16 ;
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.911") ; }
        fall_constraint (scalar) { values ("2.911") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.05") ; }
        fall_constraint (scalar) { values ("0.05") ; }
      }
    }
    pin (cb_rst_n) {
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.911") ; }
        fall_constraint (scalar) { values ("2.911") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.05") ; }
        fall_constraint (scalar) { values ("0.05") ; }
      }
    }
    pin (cb_cal_pulse) {
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.911") ; }
        fall_constraint (scalar) { values ("2.911") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.05") ; }
        fall_constraint (scalar) { values ("0.05") ; }
      }
    }
    bus (cb_fine) {
      bus_type : bus180 ;
      direction : output ;
      max_capacitance : 0.300 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.327") ; }
        cell_fall (scalar) { values ("3.327") ; }
        rise_transition (scalar) { values ("0.15") ; }
        fall_transition (scalar) { values ("0.15") ; }
      }
    }
    bus (cb_pol) {
      bus_type : bus36 ;
      direction : output ;
      max_capacitance : 0.300 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.327") ; }
        cell_fall (scalar) { values ("3.327") ; }
        rise_transition (scalar) { values ("0.15") ; }
        fall_transition (scalar) { values ("0.15") ; }
      }
    }
    bus (cb_valid) {
      bus_type : bus36 ;
      direction : output ;
      max_capacitance : 0.300 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.327") ; }
        cell_fall (scalar) { values ("3.327") ; }
        rise_transition (scalar) { values ("0.15") ; }
        fall_transition (scalar) { values ("0.15") ; }
      }
    }
    pin (cb_lock) {
      direction : output ;
      max_capacitance : 0.300 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.327") ; }
        cell_fall (scalar) { values ("3.327") ; }
        rise_transition (scalar) { values ("0.15") ; }
        fall_transition (scalar) { values ("0.15") ; }
      }
    }
  }
}
