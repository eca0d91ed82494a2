/* Droop sensor timing view, SS, with a setup time on enable longer than the period */
library (droop_sensor_ss) {
  comment : "Droop and thermal sensor, black box";
  /* Power is left at zero. The sign-off configuration adds the sensor's
     1.5 mW on VDD_SNS as macro power. */
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  type (threshold_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 864;
    is_macro_cell : true;
    interface_timing : true;
    cell_leakage_power : 0;

    pg_pin (VDD_SNS) {
      pg_type : primary_power;
      voltage_name : VDD_SNS;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1100"); }
        fall_constraint (scalar) { values ("1100"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }

    bus (threshold) {
      bus_type : threshold_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }

    pin (droop) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("220"); }
        cell_fall (scalar) { values ("220"); }
        rise_transition (scalar) { values ("32"); }
        fall_transition (scalar) { values ("32"); }
      }
    }
  }
}
