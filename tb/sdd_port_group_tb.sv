// ============================================================================
// sdd_port_group_tb.sv -- self-checking testbench of one partition
// ============================================================================

module sdd_port_group_tb;

  import pg_report_pkg::*;

  // Simulated time limit of one run, far above the longest run
  localparam real WATCHDOG_NS = 1_000_000.0;

  // The ring clock starts at an offset that no core edge repeats
  localparam real RING_HALF_NS   = 5.0;
  localparam real RING_OFFSET_NS = 3.3;

  real          period_ns = 0.941;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic [3:0]   fev_valid;
  logic [287:0] fev_data;
  logic [3:0]   fev_ready;
  logic [3:0]   crd_valid;
  logic [15:0]  crd_data;
  logic [3:0]   alarm;
  logic         pc_clk;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         cand_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [1:0]   scan_out;
  logic         test_mode = 1'b0;

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  sdd_port_group dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid),
    .fev_data       (fev_data),
    .fev_ready      (fev_ready),
    .crd_valid      (crd_valid),
    .crd_data       (crd_data),
    .alarm          (alarm),
    .pc_clk         (pc_clk),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  pg_bench_control u_ctl (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .cand_ready (cand_ready)
  );

  pg_port_driver u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .fev_ready (fev_ready),
    .fev_valid (fev_valid),
    .fev_data  (fev_data),
    .crd_valid (crd_valid),
    .crd_data  (crd_data)
  );

  pg_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  pg_monitor u_mon (
    .clk        (clk),
    .rst_n      (rst_n),
    .fev_valid  (fev_valid),
    .fev_data   (fev_data),
    .fev_ready  (fev_ready),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .alarm      (alarm),
    .pc_clk     (pc_clk),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

  pg_traffic_tests u_traffic ();
  pg_control_tests u_control ();

  // Assertions under the power-up reset
  // Reset synchronizers clear at once only on a falling edge, and the pins
  // start low, so from a random start a synchronized reset reads as released
  // until the first edge of its clock. Assertions are held off until both
  // clocks have risen twice, and from then on each one's own reset disables it.
  bit assertions_armed = 0;

  initial begin
    $assertoff;
    fork
      repeat (2) @(posedge ring_clk);
      repeat (2) @(posedge clk);
    join
    $asserton;
    assertions_armed = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    u_ctl.set_period(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_NS);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run(input string reason);
    $display("FIGURE cycles %0d", core_edges);
    $display("%0d ring accesses, %0d events, %0d candidates, %0d mismatches", u_ring.accesses,
             u_mon.accepted_total, u_mon.candidates_seen, errors);
    if (reason != "")
      $display("BENCH FAIL %s", reason);
    else if (errors != 0)
      $display("BENCH FAIL %0d mismatches", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_port.seed(seed);
    $display("run %s, seed %0d, core period %0.3f ns", test, seed, period_ns);

    fork
      begin
        #(WATCHDOG_NS);
        finish_run("watchdog: run did not end");
      end
    join_none

    u_ctl.power_up();
    case (test)
      "workload":      u_traffic.workload(120);
      "four_ports":    u_traffic.four_ports();
      "same_row":      u_traffic.same_row();
      "totals_row":    u_traffic.totals_row();
      "candidates":    u_traffic.candidates();
      "threshold_write": u_traffic.threshold_write();
      "alarms_credit": u_control.alarms_credit();
      "charge_queue":  u_control.charge_queue();
      "reset_core":    u_control.reset_core();
      "reset_ring":    u_control.reset_ring();
      "ring_regs":     u_control.ring_regs();
      default:         finish_run($sformatf("unknown test %s", test));
    endcase
    finish_run("");
  end

endmodule
