/* ============================================================================
   core_pll_ss.lib -- core PLL timing model, SS corner
   ============================================================================ */

library (core_pll_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VDDPLL, 0.63);
  voltage_map (VSS, 0);
  voltage_map (VSSPLL, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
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
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50"); }
        fall_constraint (scalar) { values ("50"); }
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
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50"); }
        fall_constraint (scalar) { values ("50"); }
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
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50"); }
        fall_constraint (scalar) { values ("50"); }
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
            "51.55, 52.7, 55.01, 59.62, 68.83, 87.26, 124.1", \
            "51.95, 53.1, 55.41, 60.02, 69.23, 87.66, 124.5", \
            "52.75, 53.9, 56.21, 60.82, 70.03, 88.46, 125.3", \
            "54.35, 55.5, 57.81, 62.42, 71.63, 90.06, 126.9", \
            "57.55, 58.7, 61.01, 65.62, 74.83, 93.26, 130.1", \
            "63.95, 65.1, 67.41, 72.02, 81.23, 99.66, 136.5", \
            "76.75, 77.9, 80.21, 84.82, 94.03, 112.5, 149.3" \
          );
        }
        rise_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "11.4, 13.71, 18.32, 27.53, 45.96, 82.83, 156.6", \
            "11.5, 13.81, 18.42, 27.63, 46.06, 82.93, 156.7", \
            "11.7, 14.01, 18.62, 27.83, 46.26, 83.13, 156.9", \
            "12.1, 14.41, 19.02, 28.23, 46.66, 83.53, 157.3", \
            "12.9, 15.21, 19.82, 29.03, 47.46, 84.33, 158.1", \
            "14.5, 16.81, 21.42, 30.63, 49.06, 85.93, 159.7", \
            "17.7, 20.01, 24.62, 33.83, 52.26, 89.13, 162.9" \
          );
        }
        cell_fall (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "49.48, 50.56, 52.72, 57.04, 65.68, 82.96, 117.5", \
            "49.88, 50.96, 53.12, 57.44, 66.08, 83.36, 117.9", \
            "50.68, 51.76, 53.92, 58.24, 66.88, 84.16, 118.7", \
            "52.28, 53.36, 55.52, 59.84, 68.48, 85.76, 120.3", \
            "55.48, 56.56, 58.72, 63.04, 71.68, 88.96, 123.5", \
            "61.88, 62.96, 65.12, 69.44, 78.08, 95.36, 129.9", \
            "74.68, 75.76, 77.92, 82.24, 90.88, 108.2, 142.7" \
          );
        }
        fall_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "10.26, 12.42, 16.74, 25.38, 42.66, 77.22, 146.3", \
            "10.36, 12.52, 16.84, 25.48, 42.76, 77.32, 146.4", \
            "10.56, 12.72, 17.04, 25.68, 42.96, 77.52, 146.6", \
            "10.96, 13.12, 17.44, 26.08, 43.36, 77.92, 147", \
            "11.76, 13.92, 18.24, 26.88, 44.16, 78.72, 147.8", \
            "13.36, 15.52, 19.84, 28.48, 45.76, 80.32, 149.4", \
            "16.56, 18.72, 23.04, 31.68, 48.96, 83.52, 152.6" \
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
