/* ============================================================================
   core_pll_ff.lib -- core PLL timing model, FF corner
   ============================================================================ */

library (core_pll_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSS, 0);
  voltage_map (VSSPLL, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
        rise_constraint (scalar) { values ("82"); }
        fall_constraint (scalar) { values ("82"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("27"); }
        fall_constraint (scalar) { values ("27"); }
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
        rise_constraint (scalar) { values ("82"); }
        fall_constraint (scalar) { values ("82"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("27"); }
        fall_constraint (scalar) { values ("27"); }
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
        rise_constraint (scalar) { values ("82"); }
        fall_constraint (scalar) { values ("82"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("27"); }
        fall_constraint (scalar) { values ("27"); }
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
            "28.35, 28.99, 30.25, 32.79, 37.86, 48, 68.27", \
            "28.57, 29.21, 30.47, 33.01, 38.08, 48.22, 68.49", \
            "29.01, 29.65, 30.91, 33.45, 38.52, 48.66, 68.93", \
            "29.89, 30.53, 31.79, 34.33, 39.4, 49.54, 69.81", \
            "31.65, 32.29, 33.55, 36.09, 41.16, 51.3, 71.57", \
            "35.17, 35.81, 37.07, 39.61, 44.68, 54.82, 75.09", \
            "42.21, 42.85, 44.11, 46.65, 51.72, 61.86, 82.13" \
          );
        }
        rise_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "6.272, 7.539, 10.07, 15.14, 25.28, 45.56, 86.11", \
            "6.327, 7.594, 10.13, 15.2, 25.34, 45.61, 86.16", \
            "6.437, 7.704, 10.24, 15.31, 25.45, 45.72, 86.27", \
            "6.657, 7.924, 10.46, 15.53, 25.67, 45.94, 86.49", \
            "7.097, 8.364, 10.9, 15.97, 26.11, 46.38, 86.93", \
            "7.977, 9.244, 11.78, 16.85, 26.99, 47.26, 87.81", \
            "9.737, 11, 13.54, 18.61, 28.75, 49.02, 89.57" \
          );
        }
        cell_fall (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "27.21, 27.81, 29, 31.37, 36.12, 45.63, 64.64", \
            "27.43, 28.03, 29.22, 31.59, 36.34, 45.85, 64.86", \
            "27.87, 28.47, 29.66, 32.03, 36.78, 46.29, 65.3", \
            "28.75, 29.35, 30.54, 32.91, 37.66, 47.17, 66.18", \
            "30.51, 31.11, 32.3, 34.67, 39.42, 48.93, 67.94", \
            "34.03, 34.63, 35.82, 38.19, 42.94, 52.45, 71.46", \
            "41.07, 41.67, 42.86, 45.23, 49.98, 59.49, 78.5" \
          );
        }
        fall_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "5.643, 6.831, 9.207, 13.96, 23.46, 42.47, 80.49", \
            "5.698, 6.886, 9.262, 14.01, 23.52, 42.53, 80.54", \
            "5.808, 6.996, 9.372, 14.12, 23.63, 42.64, 80.65", \
            "6.028, 7.216, 9.592, 14.34, 23.85, 42.86, 80.87", \
            "6.468, 7.656, 10.03, 14.78, 24.29, 43.3, 81.31", \
            "7.348, 8.536, 10.91, 15.66, 25.17, 44.18, 82.19", \
            "9.108, 10.3, 12.67, 17.42, 26.93, 45.94, 83.95" \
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
