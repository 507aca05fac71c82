// ============================================================================
// core_pll_sim_pkg.sv -- PLL model settings that a testbench may change
// ============================================================================

package core_pll_sim_pkg;

  // Lock time after power-up, settable by a testbench
  real lock_time_ns = 2000.0;

  // Delay from a change of pd or mult to the fall of lock
  real unlock_delay_ns = 200.0;

  // Configuration pins as the model sees them, for a testbench's monitor
  logic       pin_bypass;
  logic       pin_pd;
  logic [5:0] pin_mult;

  function automatic void show_pins(logic bypass, logic pd, logic [5:0] mult);
    pin_bypass = bypass;
    pin_pd     = pd;
    pin_mult   = mult;
  endfunction

endpackage
