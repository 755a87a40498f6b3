library (hhd_pll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDDA, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  type (hhd_pll_div_int) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (hhd_pll_div_frac) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (hhd_pll) {
    area : 2304;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 3e+08;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    leakage_power () {
      related_pg_pin : VDDA;
      value : 3e+08;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      min_pulse_width_high : 1000;
      min_pulse_width_low : 1000;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (pll_reset) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (div_int) {
      bus_type : hhd_pll_div_int;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (div_num) {
      bus_type : hhd_pll_div_frac;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (div_den) {
      bus_type : hhd_pll_div_frac;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (clk_out) {
      direction : output;
      max_capacitance : 24;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 12;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
