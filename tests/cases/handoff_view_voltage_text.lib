/* Bad case for make handoff-bad: the same view with every pin related to its
   supplies, but VDD_SNS mapped to "0.63V", which is no number. OpenSTA warns as
   it reads the view, and the views check must fail on the warning. */
library (hiz_voltage_text) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VDD_SNS, "0.63V");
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
      related_power_pin : VDD;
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
