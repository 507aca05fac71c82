/* ============================================================================
   core_pll_tt.lib -- core PLL timing model, TT corner
   ============================================================================ */

library (core_pll_TT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.7);
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);
  voltage_map (VSSPLL, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  lu_table_template (delay_template_7x7_x1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (mult_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : "VDDPLL";
    }
    pg_pin (VSSPLL) {
      pg_type : primary_ground;
      voltage_name : "VSSPLL";
    }

    /* Reference input, also the scan clock through the bypass */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* Configuration, assumed sampled on the rising reference edge. The
       setup and hold figures are assumed, not the PLL team's. */
    pin (bypass) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("108"); }
        fall_constraint (scalar) { values ("108"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("36"); }
        fall_constraint (scalar) { values ("36"); }
      }
    }
    pin (pd) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("108"); }
        fall_constraint (scalar) { values ("108"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("36"); }
        fall_constraint (scalar) { values ("36"); }
      }
    }
    bus (mult) {
      bus_type : mult_bus;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("108"); }
        fall_constraint (scalar) { values ("108"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("36"); }
        fall_constraint (scalar) { values ("36"); }
      }
    }

    /* Core clock; the arc is the bypass path, the VCO output is a clock source */
    pin (clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "37.12, 37.95, 39.61, 42.92, 49.56, 62.83, 89.37", \
            "37.41, 38.23, 39.89, 43.21, 49.85, 63.12, 89.66", \
            "37.98, 38.81, 40.47, 43.79, 50.42, 63.69, 90.24", \
            "39.13, 39.96, 41.62, 44.94, 51.58, 64.85, 91.39", \
            "41.44, 42.27, 43.93, 47.24, 53.88, 67.15, 93.69", \
            "46.05, 46.87, 48.53, 51.85, 58.49, 71.76, 98.3", \
            "55.26, 56.09, 57.75, 61.07, 67.7, 80.97, 107.5" \
          );
        }
        rise_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "8.211, 9.87, 13.19, 19.82, 33.09, 59.64, 112.7", \
            "8.283, 9.942, 13.26, 19.9, 33.17, 59.71, 112.8", \
            "8.427, 10.09, 13.4, 20.04, 33.31, 59.85, 112.9", \
            "8.715, 10.37, 13.69, 20.33, 33.6, 60.14, 113.2", \
            "9.291, 10.95, 14.27, 20.9, 34.17, 60.72, 113.8", \
            "10.44, 12.1, 15.42, 22.06, 35.33, 61.87, 115", \
            "12.75, 14.41, 17.72, 24.36, 37.63, 64.17, 117.3" \
          );
        }
        cell_fall (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "35.63, 36.4, 37.96, 41.07, 47.29, 59.73, 84.61", \
            "35.91, 36.69, 38.25, 41.36, 47.58, 60.02, 84.9", \
            "36.49, 37.27, 38.82, 41.93, 48.15, 60.6, 85.48", \
            "37.64, 38.42, 39.97, 43.08, 49.31, 61.75, 86.63", \
            "39.95, 40.72, 42.28, 45.39, 51.61, 64.05, 88.93", \
            "44.55, 45.33, 46.89, 50, 56.22, 68.66, 93.54", \
            "53.77, 54.55, 56.1, 59.21, 65.43, 77.88, 102.8" \
          );
        }
        fall_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.387, 8.942, 12.05, 18.27, 30.72, 55.6, 105.4", \
            "7.459, 9.014, 12.12, 18.35, 30.79, 55.67, 105.4", \
            "7.603, 9.158, 12.27, 18.49, 30.93, 55.81, 105.6", \
            "7.891, 9.446, 12.56, 18.78, 31.22, 56.1, 105.9", \
            "8.467, 10.02, 13.13, 19.35, 31.8, 56.68, 106.4", \
            "9.619, 11.17, 14.28, 20.51, 32.95, 57.83, 107.6", \
            "11.92, 13.48, 16.59, 22.81, 35.25, 60.13, 109.9" \
          );
        }
      }
    }

    /* Lock status, asynchronous to every clock that samples it. It has
       no arc: an edge arc from ref_clk would make ref_clk a register clock
       pin, past which the timer credits no common clock path. */
    pin (lock) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
