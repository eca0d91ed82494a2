/* Bad case for make handoff-bad: a top timing view with its supplies as pg_pins,
   whose pixel_valid pin has a related_ground_pin but no related_power_pin.
   It reads without a warning, and the views check must fail on the pin. */
library (hiz_no_related_power) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  cell ("hiz") {
    pg_pin ("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin ("VDD_SNS") {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      clock : true;
      capacitance : 3.0;
    }
    pin("pixel_valid") {
      direction : output;
      related_ground_pin : VSS;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("900.0");
        }
        rise_transition(scalar) {
          values("20.0");
        }
        cell_fall(scalar) {
          values("900.0");
        }
        fall_transition(scalar) {
          values("20.0");
        }
      }
    }
  }
}
