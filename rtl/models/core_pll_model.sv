// ============================================================================
// core_pll_model.sv -- behavioural model of the core clock PLL
// ============================================================================

module core_pll (
  input  logic       ref_clk,
  input  logic       bypass,
  input  logic       pd,
  input  logic [5:0] mult,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 100fs;

  // ==========================================================================
  // Reference period
  // ==========================================================================

  real     ref_period_ns = 9.412;
  realtime last_ref_edge = 0.0;
  bit      ref_seen      = 1'b0;

  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period_ns = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
    ref_seen      = 1'b1;
  end

  // ==========================================================================
  // Oscillator
  // ==========================================================================

  // The output runs at mult times the reference whenever the PLL is powered,
  // locked or not. A powered-down PLL gives a constant 0.
  logic vco = 1'b0;

  always begin
    if (pd !== 1'b0 || mult == 6'd0) begin
      vco = 1'b0;
      wait (pd === 1'b0 && mult != 6'd0);
    end else begin
      #(ref_period_ns / (2.0 * mult));
      vco = ~vco;
    end
  end

  // The bypass mux is a plain mux, so a switch can give a short pulse
  assign clk_out = bypass ? ref_clk : vco;

  // Pins shown to the testbench
  import core_pll_sim_pkg::show_pins;

  always @(bypass or pd or mult) begin
    show_pins(bypass, pd, mult);
  end

  // ==========================================================================
  // Lock
  // ==========================================================================

  logic        locked = 1'b0;
  int unsigned change_count = 0;

  assign lock = locked;

  task automatic unlock_after(int unsigned stamp);
    #(core_pll_sim_pkg::unlock_delay_ns);
    if (stamp == change_count) begin
      locked = 1'b0;
    end
  endtask

  task automatic lock_after(int unsigned stamp);
    real wait_ns;
    wait_ns = core_pll_sim_pkg::lock_time_ns;
    if (wait_ns <= core_pll_sim_pkg::unlock_delay_ns) begin
      wait_ns = core_pll_sim_pkg::unlock_delay_ns + 1.0;
    end
    #(wait_ns);
    if (stamp == change_count && pd === 1'b0) begin
      locked = 1'b1;
    end
  endtask

  always @(pd or mult) begin
    change_count = change_count + 1;
    fork
      unlock_after(change_count);
    join_none
    if (pd === 1'b0) begin
      fork
        lock_after(change_count);
      join_none
    end
  end

endmodule
