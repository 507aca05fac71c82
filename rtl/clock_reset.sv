// ============================================================================
// clock_reset.sv -- core PLL, its pin control and the spine resets
// ============================================================================

module clock_reset (
  input  logic       ref_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,

  // PLL control, ring domain
  input  logic       pll_bypass,
  input  logic       pll_power_down,
  input  logic [5:0] pll_mult,
  input  logic       switch_reset,

  // Clocks and resets
  output logic       clk,
  output logic       core_rst_n,
  output logic       ring_sync_rst_n,
  output logic       reset_pin_ring_n,
  output logic       partition_rst_n,

  // Lock in the ring domain
  output logic       lock_ring
);

  // ==========================================================================
  // PLL
  // ==========================================================================

  logic       bypass_pin;
  logic       power_down_pin;
  logic [5:0] mult_pin;
  logic       lock;

  // Test mode forces the PLL into bypass with its reset configuration
  assign bypass_pin     = test_mode | pll_bypass;
  assign power_down_pin = test_mode | pll_power_down;
  assign mult_pin       = test_mode ? 6'd10 : pll_mult;

  core_pll u_pll (
    .ref_clk (ref_clk),
    .bypass  (bypass_pin),
    .pd      (power_down_pin),
    .mult    (mult_pin),
    .clk_out (clk),
    .lock    (lock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The switch reset joins rst_n ahead of every core reset synchronizer.
  // Test mode masks it so that the core resets follow the pin in scan.
  assign partition_rst_n = rst_n & (test_mode | ~switch_reset);

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // rst_n seen from the ring domain, for the PLL control reset
  reset_sync u_reset_pin_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_pin_ring_n)
  );

  // ==========================================================================
  // Lock synchronizer
  // ==========================================================================

  sync_2ff u_lock_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     (lock),
    .q     (lock_ring)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Outside test mode, power-down and multiplier pins move only while bypass
  // is held, in ring reset as well, once the pins have a value
  logic       check_armed;
  logic       check_bypass;
  logic       check_power_down;
  logic [5:0] check_mult;

  always @(posedge ring_clk) begin
    check_armed      <= ~test_mode & ((^{bypass_pin, power_down_pin, mult_pin}) !== 1'bx);
    check_bypass     <= bypass_pin;
    check_power_down <= power_down_pin;
    check_mult       <= mult_pin;
    if (check_armed && !test_mode) begin
      if (power_down_pin !== check_power_down || mult_pin !== check_mult) begin
        assert (bypass_pin === 1'b1 && check_bypass === 1'b1);
      end
    end
  end

  // Outside test mode the bypass pin changes only with the core held in
  // reset on both sides of the change, in ring reset as well
  logic check_known;
  logic check_core_reset;

  always @(posedge ring_clk) begin
    check_known      <= ~test_mode & ((bypass_pin === 1'b0) | (bypass_pin === 1'b1));
    check_core_reset <= ~partition_rst_n;
    if (check_known && !test_mode && bypass_pin != check_bypass) begin
      assert (check_core_reset && !partition_rst_n);
    end
  end

endmodule
