// ============================================================================
// sdd_strip_tb.sv -- self-checking testbench of the detector strip
// ============================================================================

module sdd_strip_tb;
  import strip_model_pkg::*;
  import strip_port_driver_pkg::*;
  import strip_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 3.137;

  real  ref_period = 9.412;
  logic ref_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", ref_period));
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  // Ring clock phase is unrelated to the reference
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  wire  [31:0]   fev_valid;
  wire  [2303:0] fev_data;
  wire  [31:0]   fev_ready;
  wire  [31:0]   crd_valid;
  wire  [127:0]  crd_data;
  wire  [31:0]   alarm;
  wire  [7:0]    pc_clk;

  logic          ring_req_valid = 1'b0;
  wire           ring_req_ready;
  logic          ring_req_write = 1'b0;
  logic [3:0]    ring_req_hop   = 4'd0;
  logic [7:0]    ring_req_addr  = 8'd0;
  logic [31:0]   ring_req_wdata = 32'd0;
  wire           ring_rsp_valid;
  wire  [1:0]    ring_rsp_status;
  wire  [31:0]   ring_rsp_rdata;

  wire           list_upd_valid;
  wire  [23:0]   list_upd_sid;
  wire  [4:0]    list_upd_rank;

  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [9:0]    scan_in   = 10'd0;
  wire  [9:0]    scan_out;

  logic [3:0]    pg_fev_valid [8] = '{default: '0};
  logic [287:0]  pg_fev_data  [8] = '{default: '0};
  logic [3:0]    pg_crd_valid [8] = '{default: '0};
  logic [15:0]   pg_crd_data  [8] = '{default: '0};

  for (genvar q = 0; q < 8; q++) begin : g_port_bus
    assign fev_valid[4*q +: 4]    = pg_fev_valid[q];
    assign fev_data[288*q +: 288] = pg_fev_data[q];
    assign crd_valid[4*q +: 4]    = pg_crd_valid[q];
    assign crd_data[16*q +: 16]   = pg_crd_data[q];
  end

  sdd_strip dut (
    .ref_clk         (ref_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .fev_valid       (fev_valid),
    .fev_data        (fev_data),
    .fev_ready       (fev_ready),
    .crd_valid       (crd_valid),
    .crd_data        (crd_data),
    .alarm           (alarm),
    .pc_clk          (pc_clk),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_write  (ring_req_write),
    .ring_req_hop    (ring_req_hop),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_status (ring_rsp_status),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .list_upd_valid  (list_upd_valid),
    .list_upd_sid    (list_upd_sid),
    .list_upd_rank   (list_upd_rank),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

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
      repeat (2) @(posedge pc_clk[0]);
    join
    $asserton;
    assertions_armed = 1;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  string           test_name = "workload";
  bit              finished = 0;
  bit              models_ready = 0;
  longint          core_cycle = 0;
  int              use_pll = 1;
  strip_scoreboard sb;

  initial begin
    sb = new();
    sb.trace = $test$plusargs("candidate_trace");
    void'($value$plusargs("messages=%d", sb.message_limit));
    models_ready = 1;
  end

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  function automatic void note(string message);
    sb.note(message);
  endfunction

  always @(posedge pc_clk[0])
    core_cycle <= core_cycle + 1;

  // Port controllers, one process per partition on its own pc_clk
  for (genvar q = 0; q < 8; q++) begin : g_partition
    always @(negedge pc_clk[q]) begin
      logic [3:0]   valid;
      logic [287:0] data;
      logic [3:0]   credit_valid;
      logic [15:0]  credit;
      if (models_ready && !finished) begin
        sb.partition_cycle(q, core_cycle, fev_ready[4*q +: 4], alarm[4*q +: 4], valid, data, credit_valid, credit);
        pg_fev_valid[q] = valid;
        pg_fev_data[q] = data;
        pg_crd_valid[q] = credit_valid;
        pg_crd_data[q] = credit;
      end
    end
  end

  // Ranked list trace
  always @(negedge pc_clk[0])
    if (models_ready && !finished)
      sb.spine_cycle(core_cycle, list_upd_valid, list_upd_sid, list_upd_rank);

  // ==========================================================================
  // Core clock checks
  // ==========================================================================

  real    core_period = 9.412;
  bit     clock_checks = 0;
  bit     clock_window = 0;
  real    switch_from = 9.412;
  real    switch_to = 0.941;
  real    last_core_rise = -1.0;
  real    last_old_rise = -1.0;
  real    first_new_rise = -1.0;

  function automatic bit near(real value, real target, real tolerance);
    return value > target * (1.0 - tolerance) && value < target * (1.0 + tolerance);
  endfunction

  // Every partition's forwarded clock keeps the expected period
  for (genvar q = 0; q < 8; q++) begin : g_clock_check
    real last_rise = -1.0;
    real last_fall = -1.0;
    always @(posedge pc_clk[q]) begin
      real period;
      if (last_rise >= 0.0 && !finished) begin
        period = $realtime - last_rise;
        if (clock_checks && !clock_window && !near(period, core_period, 0.01))
          fail($sformatf("pc_clk[%0d] period %0.3f ns, expected %0.3f ns", q, period, core_period));
        if (q == 0 && clock_window && first_new_rise < 0.0) begin
          if (near(period, switch_from, 0.05))
            last_old_rise = $realtime;
          else if (near(period, switch_to, 0.05))
            first_new_rise = $realtime;
        end
      end
      if (last_fall >= 0.0 && $realtime - last_fall < 0.3 && clock_checks && !clock_window && !finished)
        fail($sformatf("pc_clk[%0d] low for %0.3f ns", q, $realtime - last_fall));
      last_rise = $realtime;
      if (q == 0)
        last_core_rise = $realtime;
    end
    always @(negedge pc_clk[q]) begin
      if (last_rise >= 0.0 && $realtime - last_rise < 0.3 && clock_checks && !clock_window && !finished)
        fail($sformatf("pc_clk[%0d] high for %0.3f ns", q, $realtime - last_rise));
      last_fall = $realtime;
    end
  end

  // Stopped core clock
  initial begin
    forever begin
      #200;
      if (last_core_rise >= 0.0 && clock_checks && !clock_window && !finished && $realtime - last_core_rise > 3.0 * core_period)
        fail($sformatf("core clock stopped since %0.3f ns", last_core_rise));
    end
  end

  // Last and first fev_ready around a clock switch
  real ready_fall_time = -1.0;
  real ready_rise_time = -1.0;
  always @(fev_ready) begin
    if (fev_ready == 32'd0)
      ready_fall_time = $realtime;
    else if (ready_rise_time < 0.0)
      ready_rise_time = $realtime;
  end

  // ==========================================================================
  // PLL configuration pins
  // ==========================================================================

  // The PLL model shows its pins through its settings package
  wire       pll_pin_bypass = core_pll_sim_pkg::pin_bypass;
  wire       pll_pin_pd     = core_pll_sim_pkg::pin_pd;
  wire [5:0] pll_pin_mult   = core_pll_sim_pkg::pin_mult;

  bit         pin_watch = 0;
  int         pin_changes = 0;
  logic       bypass_seen = 1'bx;
  logic       bypass_before = 1'bx;
  realtime    bypass_step = -1.0;
  realtime    test_mode_step = -1.0;
  realtime    pin_step = -1.0;
  logic       pd_seen = 1'bx;
  logic [5:0] mult_seen = 6'bx;

  // Value of bypass before the time step of its latest change
  always @(pll_pin_bypass) begin
    if ($realtime != bypass_step) begin
      bypass_before = bypass_seen;
      bypass_step = $realtime;
    end
    bypass_seen = pll_pin_bypass;
  end

  always @(test_mode)
    test_mode_step = $realtime;

  // Every change of pd or mult is judged 1 ps later, once all changes of its
  // time step are in, so the order of events within the step cannot hide one
  always @(pll_pin_pd or pll_pin_mult)
    if ($realtime != pin_step) begin
      pin_step = $realtime;
      fork
        judge_pin_change($realtime, test_mode);
      join_none
    end

  task automatic judge_pin_change(realtime changed, logic mode_at_change);
    logic  earlier;
    logic  later;
    string moved;
    #0.001;
    earlier = (bypass_step >= changed) ? bypass_before : bypass_seen;
    later = pll_pin_bypass;
    moved = "";
    if (pll_pin_pd !== pd_seen)
      moved = "pd";
    if (pll_pin_mult !== mult_seen)
      moved = (moved == "") ? "mult" : "pd and mult";
    if (pin_watch && !finished && moved != "" && mode_at_change === 1'b0 && test_mode === 1'b0 && test_mode_step != changed) begin
      pin_changes++;
      if (earlier !== 1'b1 || later !== 1'b1)
        fail($sformatf("PLL %s changed at %0.3f ns with bypass %b before and %b after (pd %b to %b, mult %0d to %0d)",
                       moved, changed, earlier, later, pd_seen, pll_pin_pd, mult_seen, pll_pin_mult));
    end
    pd_seen = pll_pin_pd;
    mult_seen = pll_pin_mult;
  endtask

  task automatic check_pins(logic bypass, logic pd, logic [5:0] mult, string what);
    if (pll_pin_bypass !== bypass || pll_pin_pd !== pd || pll_pin_mult !== mult)
      fail($sformatf("%s: PLL pins bypass %b, pd %b, mult %0d, expected %b, %b, %0d",
                     what, pll_pin_bypass, pll_pin_pd, pll_pin_mult, bypass, pd, mult));
  endtask

  // ==========================================================================
  // Host side of the register ring
  // ==========================================================================

  longint ring_edges = 0;
  bit     ring_outstanding = 0;
  bit     ring_outstanding_write = 0;
  longint ring_accept_edge = 0;
  bit     ring_rsp_last = 0;
  bit     ring_ready_flagged = 0;
  int     ring_timeout_cycles = 2000;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // Protocol checks, sampled away from both edges
  always @(negedge ring_clk) begin
    #1.0;
    if (!finished && ring_edges > 2) begin
      if (ring_rst_n === 1'b0 && ring_req_ready !== 1'b0)
        fail("ring_req_ready high in ring reset");
      if (ring_rsp_valid === 1'b1) begin
        if (ring_rsp_last)
          fail("ring_rsp_valid high for two cycles");
        if (!ring_outstanding)
          fail("ring response without a request");
        if ((ring_outstanding_write || ring_rsp_status != STATUS_DONE) && ring_rsp_rdata !== 32'd0)
          fail($sformatf("ring_rsp_rdata %08h for a write or an error", ring_rsp_rdata));
        ring_outstanding = 0;
      end else if (ring_outstanding && ring_edges >= ring_accept_edge && ring_req_ready === 1'b1) begin
        if (!ring_ready_flagged)
          fail("ring_req_ready high while a request is outstanding");
        ring_ready_flagged = 1;
      end
      ring_rsp_last = ring_rsp_valid === 1'b1;
    end
  end

  // Host interface trace for debugging (+ring_trace)
  bit ring_trace = 0;
  initial ring_trace = $test$plusargs("ring_trace");
  always @(negedge ring_clk)
    if (ring_trace && (ring_req_valid || ring_rsp_valid || ring_outstanding))
      note($sformatf("ring req %b ready %b rsp %b status %0d rdata %08h outstanding %b",
                     ring_req_valid, ring_req_ready, ring_rsp_valid, ring_rsp_status, ring_rsp_rdata, ring_outstanding));

  // Register operations, one at a time through the host process
  event        reg_go;
  event        reg_done;
  bit          op_write = 0;
  logic [3:0]  op_hop = 0;
  logic [7:0]  op_addr = 0;
  logic [31:0] op_data = 0;
  logic [31:0] op_mask = 0;
  logic [1:0]  op_status = 0;
  bit          op_check_status = 0;
  bit          op_check_data = 0;
  bit          op_at_once = 0;
  string       op_what = "";
  logic [1:0]  got_status = 0;
  logic [31:0] got_data = 0;

  initial begin
    int waited;
    forever begin
      @(reg_go);
      if (!op_at_once)
        @(negedge ring_clk);
      ring_req_valid = 1'b1;
      ring_req_write = op_write;
      ring_req_hop = op_hop;
      ring_req_addr = op_addr;
      ring_req_wdata = op_write ? op_data : 32'd0;
      waited = 0;
      while (ring_req_ready !== 1'b1 && waited < ring_timeout_cycles) begin
        @(negedge ring_clk);
        waited++;
      end
      got_status = 2'bxx;
      got_data = 32'hxxxx_xxxx;
      if (waited >= ring_timeout_cycles) begin
        fail($sformatf("%s: ring request hop %0d address %02h never accepted", op_what, op_hop, op_addr));
        ring_req_valid = 1'b0;
      end else begin
        ring_outstanding = 1;
        ring_outstanding_write = op_write;
        ring_accept_edge = ring_edges + 1;
        ring_ready_flagged = 0;
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_req_valid = 1'b0;
        ring_req_wdata = 32'd0;
        waited = 0;
        while (ring_rsp_valid !== 1'b1 && waited < ring_timeout_cycles) begin
          @(negedge ring_clk);
          waited++;
        end
        if (waited >= ring_timeout_cycles) begin
          fail($sformatf("%s: no ring response for hop %0d address %02h", op_what, op_hop, op_addr));
          ring_outstanding = 0;
        end else begin
          got_status = ring_rsp_status;
          got_data = ring_rsp_rdata;
          if (op_check_status && got_status !== op_status)
            fail($sformatf("%s %s hop %0d address %02h: status %0d, expected %0d",
                           op_write ? "write" : "read", op_what, op_hop, op_addr, got_status, op_status));
          else if (op_check_data && got_status == STATUS_DONE && (got_data & op_mask) !== (op_data & op_mask))
            fail($sformatf("read %s hop %0d address %02h: %08h, expected %08h",
                           op_what, op_hop, op_addr, got_data & op_mask, op_data & op_mask));
        end
      end
      ->reg_done;
    end
  end

  task automatic reg_op(bit write, int hop, logic [7:0] addr, logic [31:0] data, logic [31:0] mask,
                        bit check_status, logic [1:0] status, bit check_data, string what, bit at_once);
    op_write = write;
    op_hop = 4'(hop);
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_check_status = check_status;
    op_status = status;
    op_check_data = check_data;
    op_what = what;
    op_at_once = at_once;
    ->reg_go;
    @(reg_done);
  endtask

  task automatic reg_write(int hop, logic [7:0] addr, logic [31:0] data,
                           logic [1:0] expect_status = STATUS_DONE, string what = "");
    reg_op(1, hop, addr, data, 32'd0, 1, expect_status, 0, what, 0);
  endtask

  task automatic reg_read(int hop, logic [7:0] addr, output logic [31:0] data, output logic [1:0] status);
    reg_op(0, hop, addr, 32'd0, 32'd0, 0, STATUS_DONE, 0, "", 0);
    data = got_data;
    status = got_status;
  endtask

  task automatic reg_check(int hop, logic [7:0] addr, logic [31:0] expected, string what = "",
                           logic [31:0] mask = 32'hFFFF_FFFF, logic [1:0] expect_status = STATUS_DONE);
    reg_op(0, hop, addr, expected, mask, 1, expect_status, 1, what, 0);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge pc_clk[0]);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Requests set now apply at edge target
  task automatic window_for_edge(longint target);
    if (core_cycle > target - 2)
      fail($sformatf("stimulus for edge %0d is late at cycle %0d", target, core_cycle));
    while (core_cycle < target - 2)
      @(negedge pc_clk[0]);
    #0.001;
  endtask

  // BB_CREDIT write on a quiet port
  task automatic load_credit(int p, int value);
    reg_write(partition_hop(p / 4), REG_BB_CREDIT + 8'(p % 4), 32'(value), STATUS_DONE, "BB_CREDIT");
    sb.drivers[p].model.load_credit(value);
  endtask

  task automatic set_alarm_threshold(int p, logic [31:0] value);
    reg_write(partition_hop(p / 4), REG_ALARM_THRESHOLD + 8'(p % 4), value, STATUS_DONE, "ALARM_THRESHOLD");
    sb.drivers[p].model.alarm_threshold = value;
  endtask

  task automatic set_thresholds(int q, logic [31:0] threshold, logic [4:0] step);
    reg_write(partition_hop(q), REG_TOTAL_THRESHOLD, threshold, STATUS_DONE, "TOTAL_THRESHOLD");
    reg_write(partition_hop(q), REG_STEP_LOG2, 32'(step), STATUS_DONE, "STEP_LOG2");
    sb.partitions[q].total_threshold = threshold;
    sb.partitions[q].step_log2 = step;
  endtask

  task automatic run_plan();
    longint at_edge;
    while (sb.plan.size() > 0) begin
      at_edge = sb.plan[0].at_edge;
      window_for_edge(at_edge);
      while (sb.plan.size() > 0 && sb.plan[0].at_edge == at_edge) begin
        if (sb.plan[0].hold >= 0)
          sb.drivers[sb.plan[0].port].hold = sb.plan[0].hold != 0;
        else
          sb.request_credit(sb.plan[0].port, sb.plan[0].rrdy, sb.plan[0].sent, sb.plan[0].frame,
                            sb.plan[0].more, sb.plan[0].use_more);
        void'(sb.plan.pop_front());
      end
    end
  endtask

  // ==========================================================================
  // Reset and PLL sequences
  // ==========================================================================

  task automatic wait_partitions_cleared();
    logic [1:0]  status;
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      reg_read(0, REG_ID, data, status);
      tries++;
    end while (status == STATUS_ERROR && tries < 400);
    if (status !== STATUS_DONE || data !== PARTITION_ID)
      fail($sformatf("partition 0 after clearing: status %0d ID %08h", status, data));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sb.core_state = CORE_UNKNOWN;
    #(100.0);
    if (!assertions_armed)
      fail("assertions still held off at the end of the power-up reset");
    pin_watch = 1;
    ring_rst_n = 1'b1;
    #(13.3);
    rst_n = 1'b1;
    sb.grants_from = 0;
  endtask

  // Clearing is over when a partition answers; an early access must see status 1
  task automatic first_access_after_power_up();
    logic [1:0]  status;
    logic [31:0] data;
    reg_read(7, REG_ID, data, status);
    if (status !== STATUS_ERROR)
      fail($sformatf("partition 4 answered status %0d during its clear", status));
    wait_partitions_cleared();
    for (int q = 0; q < 8; q++)
      reg_check(partition_hop(q), REG_ID, PARTITION_ID, "ID");
    sb.reset_models();
    sb.grants_from = core_cycle;
    sb.core_state = CORE_ACTIVE;
    clock_checks = 1;
    if (!sb.depth_known)
      learn_list_depth();
  endtask

  task automatic wait_lock(real limit_ns);
    logic [1:0]  status;
    logic [31:0] data;
    real         start;
    start = $realtime;
    do begin
      reg_read(HOP_MASTER, REG_PLL_STATUS, data, status);
    end while (status == STATUS_DONE && !data[0] && $realtime - start < limit_ns);
    if (status !== STATUS_DONE || !data[0])
      fail($sformatf("PLL lock as used never rose: status %0d PLL_STATUS %08h", status, data));
  endtask

  // Bypass change behind a switch reset; models restart once the new clock is seen
  real ready_fall_before_switch = -1.0;

  task automatic switch_clock(logic [31:0] control, real new_period, string what, bit probe = 0);
    int          waited;
    longint      written;
    logic [1:0]  status;
    logic [31:0] data;
    sb.core_state = CORE_UNKNOWN;
    switch_from = core_period;
    switch_to = new_period;
    last_old_rise = -1.0;
    first_new_rise = -1.0;
    clock_window = 1;
    reg_write(HOP_MASTER, REG_PLL_CTRL, control, STATUS_DONE, what);

    // Changes are refused while the switch reset runs, 24 ring cycles
    if (probe) begin
      written = ring_edges;
      reg_write(HOP_MASTER, REG_PLL_CTRL, control ^ 32'h1, STATUS_ERROR, "PLL_CTRL change in the switch reset");
      reg_read(HOP_MASTER, REG_PLL_STATUS, data, status);
      if (ring_edges - written < 20) begin
        if (status !== STATUS_DONE || data[2] !== 1'b1)
          fail($sformatf("PLL_STATUS %08h, status %0d, in the switch reset", data, status));
      end else begin
        note("switch reset over before PLL_STATUS was read");
      end
    end
    waited = 0;
    while (first_new_rise < 0.0 && waited < 200) begin
      @(posedge ref_clk);
      waited++;
    end
    if (first_new_rise < 0.0)
      fail($sformatf("core clock period did not change to %0.3f ns after %s", new_period, what));
    ready_fall_before_switch = ready_fall_time;
    ready_rise_time = -1.0;
    core_period = new_period;
    sb.reset_models();
    sb.grants_from = core_cycle;
    sb.core_state = CORE_ACTIVE;
    ring_wait(30);
    clock_window = 0;
    wait_partitions_cleared();
  endtask

  task automatic switch_to_pll(bit probe = 0);
    switch_clock(32'h0000_0A00, ref_period / 10.0, "PLL_CTRL clear bypass", probe);
  endtask

  task automatic bring_up_pll_at(int multiplier);
    logic [31:0] control;
    control = {18'd0, 6'(multiplier), 8'h00};
    core_pll_sim_pkg::lock_time_ns = 300;
    reg_write(HOP_MASTER, REG_PLL_SETTLE, 32'd32, STATUS_DONE, "PLL_SETTLE");
    reg_write(HOP_MASTER, REG_PLL_CTRL, control | 32'h1, STATUS_DONE, "PLL_CTRL power up");
    wait_lock(20000.0);
    switch_clock(control, ref_period / multiplier, $sformatf("PLL_CTRL clear bypass at multiplier %0d", multiplier));
  endtask

  task automatic bring_up_pll(int settle, int lock_ns);
    core_pll_sim_pkg::lock_time_ns = lock_ns;
    reg_write(HOP_MASTER, REG_PLL_SETTLE, 32'(settle), STATUS_DONE, "PLL_SETTLE");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A01, STATUS_DONE, "PLL_CTRL power up");
    wait_lock(20000.0);
    switch_to_pll();
  endtask

  // ==========================================================================
  // Register and list checks
  // ==========================================================================

  localparam logic [7:0] LIST_FIELDS [3] = '{REG_LIST_SID, REG_LIST_TOTAL, REG_LIST_SOURCE};

  task automatic check_partition_counters(int q);
    int hop;
    int unsigned errors_expected;
    hop = partition_hop(q);
    errors_expected = 0;
    for (int i = 0; i < 4; i++)
      errors_expected += sb.drivers[4*q + i].model.queue_errors;
    reg_check(hop, REG_EVENTS_ACCEPTED, sb.partitions[q].events_accepted, $sformatf("EVENTS_ACCEPTED[%0d]", q));
    reg_check(hop, REG_EVICTIONS, sb.partitions[q].evictions, $sformatf("EVICTIONS[%0d]", q));
    reg_check(hop, REG_DROPPED_CHARGES, sb.partitions[q].dropped_charges, $sformatf("DROPPED_CHARGES[%0d]", q));
    reg_check(hop, REG_DROPPED_CANDIDATES, sb.partitions[q].dropped_candidates, $sformatf("DROPPED_CANDIDATES[%0d]", q));
    reg_check(hop, REG_QUEUE_ERRORS, errors_expected, $sformatf("QUEUE_ERRORS[%0d]", q));
  endtask

  task automatic check_port(int p);
    int hop;
    hop = partition_hop(p / 4);
    reg_check(hop, REG_PORT_STATUS + 8'(p % 4), sb.drivers[p].model.port_status(core_cycle),
              $sformatf("PORT_STATUS[%0d]", p));
    reg_check(hop, REG_LONGEST_INTERVAL + 8'(p % 4), sb.drivers[p].model.longest,
              $sformatf("LONGEST_INTERVAL[%0d]", p));
  endtask

  task automatic check_list_counters();
    reg_check(HOP_MASTER, REG_LIST_UPDATES, sb.list_model.updates, "LIST_UPDATES");
    reg_check(HOP_MASTER, REG_CAND_TOTAL, sb.list_model.candidates, "CAND_TOTAL");
    reg_check(HOP_MASTER, REG_LIST_DROPS, sb.list_model.drops, "LIST_DROPS");
    reg_check(HOP_MASTER, REG_LIST_CAPTURES, sb.list_model.captures, "LIST_CAPTURES");
  endtask

  // Capture of a quiet list, then a sweep of the snapshot
  task automatic check_list_entries(int count);
    reg_write(HOP_MASTER, REG_LIST_COMMAND, COMMAND_CAPTURE, STATUS_DONE, "LIST_COMMAND capture");
    sb.list_model.capture();
    check_snapshot(count);
  endtask

  task automatic check_snapshot(int count);
    for (int i = 0; i < count; i++) begin
      reg_write(HOP_MASTER, REG_LIST_SELECT, 32'(i), STATUS_DONE, "LIST_SELECT");
      reg_check(HOP_MASTER, REG_LIST_SID, strip_list_model::field(sb.list_model.snapshot, i, REG_LIST_SID),
                $sformatf("LIST_SID[%0d]", i));
      reg_check(HOP_MASTER, REG_LIST_TOTAL, strip_list_model::field(sb.list_model.snapshot, i, REG_LIST_TOTAL),
                $sformatf("LIST_TOTAL[%0d]", i));
      reg_check(HOP_MASTER, REG_LIST_SOURCE, strip_list_model::field(sb.list_model.snapshot, i, REG_LIST_SOURCE),
                $sformatf("LIST_SOURCE[%0d]", i));
    end
    reg_check(HOP_MASTER, REG_LIST_CAPTURES, sb.list_model.captures, "LIST_CAPTURES");
  endtask

  // Capture while the list moves. The snapshot must equal the model's list
  // as it stood at one edge between the request and its response.
  task automatic sweep_in_traffic(string what, bit clear = 0);
    longint      from_edge;
    longint      to_edge;
    logic [31:0] read_value [$];
    logic [1:0]  status;
    logic [31:0] data;
    int          depth;
    int          matched;
    string       image;
    depth = sb.list_model.depth;
    from_edge = core_cycle - 1;
    reg_write(HOP_MASTER, REG_LIST_COMMAND, clear ? (COMMAND_CAPTURE | COMMAND_CLEAR) : COMMAND_CAPTURE,
              STATUS_DONE, $sformatf("LIST_COMMAND in %s", what));
    to_edge = core_cycle + 2;
    for (int i = 0; i <= depth; i++) begin
      reg_write(HOP_MASTER, REG_LIST_SELECT, 32'(i), STATUS_DONE, "LIST_SELECT");
      foreach (LIST_FIELDS[f]) begin
        reg_read(HOP_MASTER, LIST_FIELDS[f], data, status);
        if (status !== STATUS_DONE)
          fail($sformatf("%s: snapshot read of entry %0d address %02h answered status %0d", what, i, LIST_FIELDS[f], status));
        read_value.push_back(data);
      end
    end
    matched = -1;
    foreach (sb.list_model.states[k]) begin
      strip_list_state state;
      bit              same;
      state = sb.list_model.states[k];
      if (state.at_edge > to_edge)
        break;
      if (k + 1 < sb.list_model.states.size() && sb.list_model.states[k + 1].at_edge <= from_edge)
        continue;
      same = 1;
      for (int i = 0; i <= depth; i++)
        foreach (LIST_FIELDS[f])
          if (read_value[3 * i + f] !== strip_list_model::field(state.entries, i, LIST_FIELDS[f]))
            same = 0;
      if (same)
        matched = k;
    end
    if (matched < 0) begin
      image = "";
      for (int i = 0; i < depth && read_value[3 * i] != 0; i++)
        image = {image, $sformatf(" %06h/%0d/%02h", read_value[3 * i][23:0], read_value[3 * i + 1], read_value[3 * i + 2])};
      fail($sformatf("%s: snapshot taken between edges %0d and %0d matches no list state of the model:%s",
                     what, from_edge, to_edge, image));
      sb.list_model.capture();
    end else begin
      sb.list_model.snapshot = sb.list_model.copy_list(sb.list_model.states[matched].entries);
      sb.list_model.captures++;
      note($sformatf("%s: snapshot of %0d entries matches the list after edge %0d (capture between %0d and %0d)",
                     what, sb.list_model.snapshot.size(), sb.list_model.states[matched].at_edge, from_edge, to_edge));
    end
    reg_check(HOP_MASTER, REG_LIST_CAPTURES, sb.list_model.captures, "LIST_CAPTURES");
  endtask

  // Capture and clear in one write, on a quiet list
  task automatic capture_and_clear(string what);
    reg_write(HOP_MASTER, REG_LIST_COMMAND, COMMAND_CAPTURE | COMMAND_CLEAR, STATUS_DONE, what);
    sb.list_model.capture();
    sb.list_model.clear(core_cycle);
  endtask

  // List depth from its first fill. Every partition's port 0 sends four
  // candidates of one unit, each of its own initiator, so each goes to the
  // end of the list until the list is full and then is dropped. A core reset
  // then returns the strip to its state after power-up.
  task automatic learn_list_depth();
    logic [23:0] sid;
    longint      start;
    longint      release_edge;
    int          depth;
    sb.depth_probe = 1;
    sb.list_model.depth = MAX_DEPTH;
    for (int q = 0; q < 8; q++) begin
      set_thresholds(q, 32'd1, 5'd0);
      load_credit(4*q, 1);
    end
    start = core_cycle + 10;
    for (int round = 0; round < 4; round++)
      for (int q = 0; q < 8; q++) begin
        sid = sb.fresh_sid();
        sb.plan_candidate(4*q, sid, 1, start + 150 * round + 2 * q);
      end
    run_plan();
    core_wait(80);
    drain_candidates();
    if (!sb.depth_known) begin
      sb.list_model.depth = sb.list_model.entries.size();
      sb.depth_known = 1;
    end
    depth = sb.list_model.depth;
    sb.depth_probe = 0;
    check_list_counters();
    if (sb.list_model.drops != 32 - depth)
      fail($sformatf("bench: %0d list drops predicted for a depth of %0d", sb.list_model.drops, depth));
    note($sformatf("ranked list holds %0d entries", depth));
    $display("FIGURE rank_depth %0d", depth);

    sb.core_state = CORE_RESET;
    rst_n = 1'b0;
    ring_wait(3);
    @(posedge pc_clk[0]);
    #(core_period * 0.25);
    rst_n = 1'b1;
    release_edge = core_cycle + 1;
    sb.reset_models();
    sb.initiator_pool.delete();
    sb.grants_from = release_edge + 256;
    sb.core_state = CORE_ACTIVE;
    wait_partitions_cleared();
  endtask

  task automatic drain_candidates(int limit = 2000);
    int waited;
    waited = 0;
    while ((sb.pending_count() > 0) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (sb.pending_count() > 0)
      fail($sformatf("%0d candidates still expected after %0d cycles", sb.pending_count(), limit));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic stop_random_traffic(int limit = 4000, logic [31:0] ports = '1);
    int  waited;
    bit  all_idle;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        sb.drivers[p].stopping = 1;
    waited = 0;
    do begin
      core_wait(1);
      waited++;
      all_idle = 1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && !sb.drivers[p].idle())
          all_idle = 0;
    end while (!all_idle && waited < limit);
    if (!all_idle)
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && !sb.drivers[p].idle())
          fail($sformatf("port %0d did not go idle after traffic stopped: backlog %0d, presented %b, count %0d of %0d",
                         p, sb.drivers[p].backlog.size(), sb.drivers[p].presented, sb.drivers[p].model.count,
                         sb.drivers[p].model.bb_credit));
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        sb.drivers[p].random_mode = 0;
    core_wait(4);
  endtask

  // Thresholds, alarms and credit for every port; each port starts once loaded
  task automatic configure_random_traffic(logic [31:0] threshold, logic [4:0] step);
    for (int q = 0; q < 8; q++)
      set_thresholds(q, threshold, step);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 == 3)
        set_alarm_threshold(p, 32'(60 + 8 * (p / 4)));
      load_credit(p, p % 4 < 2 ? 8 : 3);
      sb.start_random_port(p, p % 4 >= 2);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int cycles;
    int lowest;
    int evictions;
    int alarmed;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 6000;
    power_up();
    first_access_after_power_up();
    bring_up_pll(32, 300);
    sb.make_initiators(24);
    configure_random_traffic(32'd3, 5'd1);
    core_wait(300);
    sb.window_start = core_cycle + 2;
    sb.window_end = sb.window_start + cycles;
    sb.collect_latency = 1;
    fork
      core_wait(cycles + 4);
      begin
        core_wait(cycles / 3);
        sweep_in_traffic("workload");
      end
    join
    sb.collect_latency = 0;
    report_workload_latency();
    lowest = 1000000;
    for (int q = 0; q < 8; q++) begin
      int rate;
      rate = int'((longint'(sb.window_count[q]) * 1000) / cycles);
      note($sformatf("partition %0d accepted %0d events in %0d cycles", q, sb.window_count[q], cycles));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE events_per_kcycle %0d", lowest);
    stop_random_traffic();
    drain_candidates();
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
    for (int q = 0; q < 8; q++)
      check_port(4*q + 3);
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    evictions = 0;
    alarmed = 0;
    for (int q = 0; q < 8; q++)
      evictions += sb.partitions[q].evictions;
    for (int p = 0; p < PORTS; p++)
      alarmed += sb.drivers[p].model.sticky_alarm;
    note($sformatf("%0d list writes checked, %0d candidates, %0d list drops, %0d evictions, %0d ports alarmed",
                   sb.list_writes_seen, sb.list_model.candidates, sb.list_model.drops, evictions, alarmed));
  endtask

  // --------------------------------------------------------------------------

  // Largest and median latency of the list writes in the sustained workload
  task automatic report_workload_latency();
    int sorted [$];
    sorted = sb.latencies;
    sorted.sort();
    if (sorted.size() == 0) begin
      fail("workload: no list write in the measurement window");
      return;
    end
    note($sformatf("workload: %0d list writes, latency %0d to %0d cycles, median %0d",
                   sorted.size(), sorted[0], sorted[sorted.size() - 1], sorted[sorted.size() / 2]));
    $display("FIGURE workload_event_to_rank_max %0d", sorted[sorted.size() - 1]);
    $display("FIGURE workload_event_to_rank_median %0d", sorted[sorted.size() / 2]);
  endtask

  task automatic run_burst8();
    logic [23:0] sid [8];
    longint      start;
    longint      accepted [8];
    power_up();
    first_access_after_power_up();
    if (use_pll)
      bring_up_pll(32, 300);
    sb.exact_timing = 1;
    for (int q = 0; q < 8; q++) begin
      set_thresholds(q, 32'd1, 5'd0);
      load_credit(4*q + 1, 1);
      sid[q] = sb.fresh_sid();
    end

    // Interval lengths give units 1 to 8 in a shuffled order
    start = core_cycle + 20;
    window_for_edge(start);
    for (int q = 0; q < 8; q++)
      sb.request_credit(4*q + 1, 0, 1, sb.frame_of(24'hFFFF00 + 24'(q), 24'h020000, 16'h0001));
    for (int units = 1; units <= 8; units++)
      for (int q = 0; q < 8; q++)
        if (1 + (q * 5) % 8 == units) begin
          window_for_edge(start + 128 * units + 20);
          sb.request_credit(4*q + 1, 1, 0);
        end
    core_wait(20);

    // One frame per partition in the same cycle
    start = core_cycle + 4;
    window_for_edge(start);
    for (int q = 0; q < 8; q++)
      sb.request_credit(4*q + 1, 0, 1, sb.frame_of(sid[q], 24'h030000 + 24'(q), 16'h1234));
    core_wait(60);
    drain_candidates();
    for (int q = 0; q < 8; q++)
      accepted[q] = sb.drivers[4*q + 1].last_accept_edge;
    for (int q = 1; q < 8; q++)
      if (accepted[q] != accepted[0])
        fail($sformatf("burst: partition %0d accepted at edge %0d, partition 0 at %0d", q, accepted[q], accepted[0]));
    check_burst_latencies(sid, accepted);
    check_list_counters();
    check_list_entries(9);

    uncontended_latencies();
    core_reset_quiet();
    configure_directed_ports();
    sustained_burst();
  endtask

  // One candidate from each partition alone, 400 cycles apart
  task automatic uncontended_latencies();
    logic [23:0] sid [8];
    longint      start;
    int          latency;
    int          worst [2];
    for (int q = 0; q < 8; q++) begin
      load_credit(4*q + 2, 1);
      sid[q] = sb.fresh_sid();
    end
    start = core_cycle + 10;
    for (int q = 0; q < 8; q++)
      sb.plan_candidate(4*q + 2, sid[q], 2, start + 400 * q);
    run_plan();
    core_wait(40);
    drain_candidates();
    worst = '{-1, -1};
    for (int q = 0; q < 8; q++) begin
      int side;
      side = (q % 4 >= 2) ? 1 : 0;
      latency = sb.latency_of(sid[q], sb.drivers[4*q + 2].last_accept_edge);
      note($sformatf("uncontended: partition %0d (%s) latency %0d", q, side ? "east" : "west", latency));
      if (latency != 9)
        fail($sformatf("uncontended: partition %0d latency %0d, expected 9", q, latency));
      if (latency > worst[side])
        worst[side] = latency;
    end
    $display("FIGURE uncontended_event_to_rank_west %0d", worst[0]);
    $display("FIGURE uncontended_event_to_rank_east %0d", worst[1]);
    check_list_counters();
  endtask

  // Every port's frame evicts a resident above the threshold, so each
  // partition sends a final and a new candidate in every cycle for eight
  // cycles. The list drains one every second cycle, so partition queues
  // overflow. The scoreboard takes what the list wrote, and the drops are
  // checked by count: those at the partitions against DROPPED_CANDIDATES,
  // those at the list against LIST_DROPS and CAND_TOTAL. A snapshot taken
  // during the burst must match the list at one edge.
  task automatic sustained_burst();
    logic [23:0] resident [PORTS];
    logic [23:0] newcomer [PORTS];
    longint      start;
    longint      at;
    int unsigned dropped_before [8];
    int unsigned dropped_now [8];
    int unsigned dropped_sum;
    int unsigned vanished;
    int unsigned list_dropped;
    logic [31:0] data;
    logic [1:0]  status;

    // Residents of one unit, eight cycles apart
    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++) begin
      resident[p] = sb.fresh_sid();
      newcomer[p] = sb.sid_on_row(totals_row(resident[p]), resident[p]);
      sb.plan_candidate(p, resident[p], 1, start + 8 * p);
    end
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_counters();

    // Every port at once, with charges of three to five units
    for (int q = 0; q < 8; q++) begin
      dropped_before[q] = sb.partitions[q].dropped_candidates;
      sb.vanished_certain[q] = 0;
      sb.vanished_ambiguous[q] = 0;
    end
    at = start + 8 * (PORTS - 1) + 140 + 400;
    for (int p = 0; p < PORTS; p++)
      sb.plan_charge(p, at, sb.frame_of(newcomer[p], 24'h0A0000 + 24'(p), 16'h0BB0));
    sb.burst_window = 1;
    fork
      run_plan();
      begin
        while (core_cycle < at + 10)
          core_wait(1);
        sweep_in_traffic("candidate burst");
      end
    join
    core_wait(600);
    drain_candidates();
    sb.burst_window = 0;

    // Drops by count
    dropped_sum = 0;
    vanished = 0;
    for (int q = 0; q < 8; q++) begin
      reg_read(partition_hop(q), REG_DROPPED_CANDIDATES, data, status);
      dropped_now[q] = data - dropped_before[q];
      if (status !== STATUS_DONE || dropped_now[q] < sb.vanished_certain[q]
          || dropped_now[q] > sb.vanished_certain[q] + sb.vanished_ambiguous[q])
        fail($sformatf("burst: DROPPED_CANDIDATES[%0d] rose by %0d, status %0d, expected %0d to %0d",
                       q, dropped_now[q], status, sb.vanished_certain[q],
                       sb.vanished_certain[q] + sb.vanished_ambiguous[q]));
      note($sformatf("burst: partition %0d dropped %0d candidates, %0d not written for certain, %0d the list may have dropped",
                     q, dropped_now[q], sb.vanished_certain[q], sb.vanished_ambiguous[q]));
      dropped_sum += dropped_now[q];
      vanished += sb.vanished_certain[q] + sb.vanished_ambiguous[q];
      sb.partitions[q].dropped_candidates = data;
    end
    list_dropped = vanished - dropped_sum;
    sb.list_model.drops += list_dropped;
    sb.list_model.candidates += list_dropped;
    note($sformatf("burst: %0d candidates dropped in partition queues, %0d by the list", dropped_sum, list_dropped));
    $display("FIGURE overload_event_to_rank_cycles %0d", sb.burst_max_latency);
    $display("FIGURE burst_partition_drops %0d", dropped_sum);
    $display("FIGURE burst_list_drops %0d", list_dropped);
    if (dropped_sum == 0)
      fail("burst: no partition queue overflowed");
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  task automatic check_burst_latencies(logic [23:0] sid [8], longint accepted [8]);
    int largest;
    largest = -1;
    for (int q = 0; q < 8; q++) begin
      int latency;
      latency = sb.latency_of(sid[q], accepted[q]);
      if (latency != 9 + 2 * q)
        fail($sformatf("burst: partition %0d latency %0d, expected %0d", q, latency, 9 + 2 * q));
      else
        note($sformatf("burst: partition %0d latency %0d", q, latency));
      if (latency > largest)
        largest = latency;
    end
    $display("FIGURE eight_at_once_event_to_rank_cycles %0d", largest);
  endtask

  // --------------------------------------------------------------------------

  task automatic run_four_ports();
    localparam int Q = 5;
    logic [23:0] sid [4];
    logic [23:0] shared;
    longint      start;
    longint      edges [4];
    int          waited;
    power_up();
    first_access_after_power_up();
    if (use_pll)
      bring_up_pll(32, 300);
    sb.exact_timing = 1;
    set_thresholds(Q, 32'd1, 5'd0);
    for (int i = 0; i < 4; i++) begin
      load_credit(4*Q + i, 1);
      sid[i] = sb.fresh_sid();
    end
    shared = sb.fresh_sid();

    // Distinct initiators, all four ports valid together
    start = core_cycle + 10;
    for (int i = 0; i < 4; i++)
      sb.plan_interval(4*Q + i, start + i, 300 + 130 * i);
    run_plan();
    core_wait(30);
    start = core_cycle + 4;
    window_for_edge(start);
    for (int i = 0; i < 4; i++)
      sb.request_credit(4*Q + i, 0, 1, sb.frame_of(sid[i], 24'h040000, 16'h0002));
    core_wait(60);
    drain_candidates();
    for (int i = 0; i < 4; i++)
      edges[i] = sb.drivers[4*Q + i].last_accept_edge;
    check_four(sid, edges, start);

    // One initiator on all four ports: back-to-back updates of one entry
    start = core_cycle + 10;
    for (int i = 0; i < 4; i++)
      sb.plan_interval(4*Q + i, start + i, 200 + 64 * i);
    run_plan();
    core_wait(30);
    start = core_cycle + 4;
    window_for_edge(start);
    for (int i = 0; i < 4; i++)
      sb.request_credit(4*Q + i, 0, 1, sb.frame_of(shared, 24'h050000 + 24'(i), 16'h0003));
    core_wait(60);
    drain_candidates();
    for (int i = 0; i < 4; i++) begin
      edges[i] = sb.drivers[4*Q + i].last_accept_edge;
      sid[i] = shared;
    end
    check_four(sid, edges, start);
    check_partition_counters(Q);
    check_list_counters();
    check_list_entries(6);

    // One exchange on port 0 for more frames than its row counts
    load_credit(0, 8);
    sb.start_random_port(0, 0);
    sb.drivers[0].exchanges.push_back({shared, 24'h050010, 16'h0004});
    sb.drivers[0].one_exchange = 1;
    waited = 0;
    while (sb.drivers[0].accepted < 32800 && waited < 100000) begin
      core_wait(100);
      waited += 100;
    end
    if (sb.drivers[0].accepted < 32800)
      fail($sformatf("port 0 sent %0d frames of one exchange in %0d cycles", sb.drivers[0].accepted, waited));
    sb.drivers[0].stopping = 1;
    waited = 0;
    while (!sb.drivers[0].idle() && waited < 4000) begin
      core_wait(1);
      waited++;
    end
    if (!sb.drivers[0].idle())
      fail("port 0 did not go idle after traffic stopped");
    sb.drivers[0].random_mode = 0;
    core_wait(4);
    drain_candidates();
    check_port(0);
    check_partition_counters(0);
    check_list_counters();
  endtask

  task automatic check_four(logic [23:0] sid [4], longint edges [4], longint presented);
    longint first;
    longint sorted [$];
    first = edges[0];
    for (int i = 0; i < 4; i++) begin
      sorted.push_back(edges[i]);
      if (edges[i] < first)
        first = edges[i];
    end
    sorted.sort();
    if (first > presented + 3)
      fail($sformatf("four ports: first acceptance at edge %0d for frames presented before %0d", first, presented));
    for (int i = 1; i < 4; i++)
      if (sorted[i] != sorted[i - 1] + 2)
        fail($sformatf("four ports: acceptances at edges %0d and %0d", sorted[i - 1], sorted[i]));
    for (int i = 0; i < 4; i++) begin
      int latency;
      latency = sb.latency_of(sid[i], edges[i]);
      if (latency != 9)
        fail($sformatf("four ports: port %0d accepted at %0d, latency %0d, expected 9", i, edges[i], latency));
      else
        note($sformatf("four ports: port %0d accepted at edge %0d, latency %0d", i, edges[i], latency));
    end
  endtask

  // --------------------------------------------------------------------------

  task automatic run_rank_sum();
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] d;
    logic [23:0] e;
    logic [23:0] f;
    logic [23:0] g;
    logic [23:0] h;
    logic [23:0] first_after_clear;
    longint      start;
    power_up();
    first_access_after_power_up();
    if (use_pll)
      bring_up_pll(32, 300);
    sb.exact_timing = 1;
    configure_directed_ports();
    a = sb.fresh_sid();
    b = sb.fresh_sid();
    c = sb.fresh_sid();
    d = sb.fresh_sid();
    e = sb.fresh_sid();
    f = sb.fresh_sid();
    g = sb.fresh_sid();
    h = sb.fresh_sid();
    first_after_clear = sb.fresh_sid();

    // A with 12 units in partitions 0 and 1 against B with 19 in partition 2.
    // The second report of A equals its total and raises nothing.
    start = core_cycle + 10;
    sb.plan_candidate(8, b, 19, start);
    sb.plan_candidate(0, a, 12, start + 7 * 128 + 40);
    sb.plan_candidate(4, a, 12, start + 7 * 128 + 80);
    run_plan();
    core_wait(40);
    drain_candidates();
    if (sb.list_model.entries.size() != 2 || sb.list_model.entries[0].sid != b || sb.list_model.entries[1].partition != 0)
      fail("bench: largest single report does not rank first, or an equal report moved the source");
    check_list_entries(3);

    // Back-to-back candidates of C in one partition, and of D from two
    // partitions in one cycle, the second one larger
    start = core_cycle + 10;
    sb.plan_candidate(12, c, 10, start);
    sb.plan_candidate(13, c, 3, start + 7 * 128);
    sb.plan_candidate(16, d, 10, start + 128);
    sb.plan_candidate(20, d, 11, start);
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_entries(5);

    // Equal totals: E before F, which comes from a lower partition three
    // cycles later, and G and H in one cycle, where H's lower partition goes first
    start = core_cycle + 10;
    sb.plan_candidate(25, e, 9, start);
    sb.plan_candidate(9, f, 9, start + 3);
    sb.plan_candidate(29, g, 8, start + 200);
    sb.plan_candidate(5, h, 8, start + 200);
    run_plan();
    core_wait(40);
    drain_candidates();
    if (sb.list_model.find(e) > sb.list_model.find(f) || sb.list_model.find(h) > sb.list_model.find(g))
      fail("bench: equal totals out of the order taken");
    check_list_entries(9);
    check_list_counters();

    // Clear while frame events flow on eight ports, then the first candidate
    clear_in_traffic(first_after_clear);

    // Fresh partitions for the full list
    core_reset_quiet();
    configure_directed_ports();
    full_list_admission();
    smaller_reports();
  endtask

  // Threshold of one unit and BB_CREDIT 1 on every port
  task automatic configure_directed_ports();
    for (int q = 0; q < 8; q++)
      set_thresholds(q, 32'd1, 5'd0);
    for (int p = 0; p < PORTS; p++)
      load_credit(p, 1);
  endtask

  // Core reset of a quiet strip, released after three ring cycles
  task automatic core_reset_quiet();
    longint release_edge;
    sb.core_state = CORE_RESET;
    rst_n = 1'b0;
    ring_wait(3);
    @(posedge pc_clk[0]);
    #(core_period * 0.25);
    rst_n = 1'b1;
    release_edge = core_cycle + 1;
    sb.reset_models();
    sb.initiator_pool.delete();
    sb.grants_from = release_edge + 256;
    sb.core_state = CORE_ACTIVE;
    wait_partitions_cleared();
  endtask

  // Ports 2 of every partition keep sending frames on a BB_CREDIT of 100,
  // which never runs out, so no charge and no candidate comes from them.
  // The snapshot taken with the clear is read while they run.
  task automatic clear_in_traffic(logic [23:0] sid);
    int listed;
    listed = sb.list_model.entries.size();
    for (int q = 0; q < 8; q++) begin
      load_credit(4*q + 2, 100);
      sb.start_random_port(4*q + 2, 0);
    end
    core_wait(200);
    capture_and_clear("LIST_COMMAND capture and clear in traffic");
    sb.plan_candidate(1, sid, 2, core_cycle + 10);
    run_plan();
    core_wait(40);
    drain_candidates();
    if (sb.list_model.entries.size() != 1 || sb.list_model.entries[0].sid != sid)
      fail("bench: the first candidate after the clear is not alone in the list");
    check_snapshot(listed + 1);
    stop_random_traffic(4000, 32'h4444_4444);
    for (int q = 0; q < 8; q++)
      load_credit(4*q + 2, 1);
    check_list_entries(2);
    check_list_counters();
  endtask

  // A full list whose last total is 150 units. An initiator with 100 units
  // in each of the eight partitions stays out, as does its report of 150,
  // and its report of 151 takes the last place. The entry pushed off stays
  // out with 151 and returns with 152.
  task automatic full_list_admission();
    int          depth;
    int          fill_ports [$];
    int          drops_before;
    logic [23:0] fill [$];
    logic [23:0] x;
    longint      start;
    longint      fill_end;
    longint      x_start;
    longint      x_151;
    depth = sb.list_model.depth;
    for (int p = 0; p < PORTS; p++)
      if (p % 4 != 3 && p != 2 && p != 6)
        fill_ports.push_back(p);
    for (int k = 0; k < depth; k++)
      fill.push_back(sb.fresh_sid());
    x = sb.fresh_sid();
    drops_before = sb.list_model.drops;

    // Entry k has 150 + depth - 1 - k units, a second round on a port when
    // the list is deeper than the free ports
    start = core_cycle + 10;
    fill_end = start;
    for (int k = 0; k < depth; k++) begin
      int     port;
      int     units;
      longint at;
      port = fill_ports[k % fill_ports.size()];
      units = 150 + depth - 1 - k;
      if (k < fill_ports.size()) begin
        sb.plan_candidate(port, fill[k], units, start + 2 * k);
        at = start + 2 * k + 128 * units + 12;
      end else begin
        at = start + 2 * (k - fill_ports.size()) + 128 * (150 + depth - 1 - (k - fill_ports.size())) + 12;
        at += 128 * units + 12;
        sb.plan_charge(port, at, sb.frame_of(fill[k], 24'h060000 + 24'(port), 16'(k)));
      end
      if (at > fill_end)
        fill_end = at;
    end

    // Initiator X, then the entry pushed off, from ports of their own
    x_start = fill_end + 200 - (128 * 100 + 12);
    for (int q = 0; q < 8; q++)
      sb.plan_candidate(4*q + 3, x, 100, x_start + 2 * q);
    sb.plan_charge(7, x_start + 2 + 128 * 100 + 12 + 128 * 50 + 12, sb.frame_of(x, 24'h060007, 16'h0150));
    x_151 = x_start + 128 * 100 + 12 + 128 * 51 + 12;
    sb.plan_charge(3, x_151, sb.frame_of(x, 24'h060003, 16'h0151));
    sb.plan_candidate(2, fill[depth - 1], 151, x_151 + 300 - (128 * 151 + 12));
    sb.plan_candidate(6, fill[depth - 1], 152, x_151 + 600 - (128 * 152 + 12));
    run_plan();
    core_wait(60);
    drain_candidates();

    if (sb.list_model.drops - drops_before != 10)
      fail($sformatf("bench: %0d list drops predicted, planned 10", sb.list_model.drops - drops_before));
    if (sb.list_model.find(x) >= 0 || sb.list_model.find(fill[depth - 1]) != depth - 2)
      fail("bench: the entry pushed off did not return in place of X");
    check_list_counters();
    check_list_entries(depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // The first eight entries take a report from every partition, then a
  // smaller one after a newcomer has worn the partition's total down. A
  // report below the entry's total is written to the list and changes
  // neither its total nor its source.
  task automatic smaller_reports();
    logic [23:0] entry [8];
    logic [23:0] newcomer [8];
    longint      start;
    longint      at;
    int          port;
    int          count;
    count = sb.list_model.entries.size() < 8 ? sb.list_model.entries.size() : 8;
    for (int i = 0; i < count; i++) begin
      entry[i] = sb.list_model.entries[i].sid;
      newcomer[i] = sb.sid_on_row(totals_row(entry[i]), entry[i]);
    end
    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++)
      if (sb.drivers[p].model.count != 0)
        sb.plan_credit(start, p, 0, 1, sb.frame_of(24'hFFFFF0 + 24'(p % 16), 24'h100000, 16'(p)));

    // Two entries per port one after the other, with ports 8 cycles apart
    for (int i = 0; i < count; i++)
      for (int q = 0; q < 8; q++) begin
        port = 4*q + i % 4;
        at = start + 8 * port + 2400 * (i / 4);
        at += 1285 + 7;
        sb.plan_charge(port, at, sb.frame_of(entry[i], 24'h100000 + 24'(port), 16'(i)));
        at += 645 + 7;
        sb.plan_charge(port, at, sb.frame_of(newcomer[i], 24'h100100 + 24'(port), 16'(i)));
        at += 261 + 7;
        sb.plan_charge(port, at, sb.frame_of(entry[i], 24'h100000 + 24'(port), 16'(i)));
      end
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // --------------------------------------------------------------------------

  task automatic run_merge_order();
    logic [23:0] resident;
    logic [23:0] newcomer;
    logic [23:0] sid [8];
    longint      start;
    longint      edge_final;
    int          latency;
    power_up();
    first_access_after_power_up();
    if (use_pll)
      bring_up_pll(32, 300);
    sb.exact_timing = 1;
    for (int q = 0; q < 8; q++) begin
      set_thresholds(q, 32'd2, 5'd0);
      load_credit(4*q + 2, 1);
    end
    load_credit(25, 1);
    resident = sb.fresh_sid();
    newcomer = sb.sid_on_row(totals_row(resident));

    // Resident of 4 units, then a newcomer charge of 3 cycles that wears it
    // down without changing its units
    start = core_cycle + 10;
    sb.plan_candidate(26, resident, 4, start);
    sb.plan_interval(25, start + 700, 3);
    sb.plan_credit(start + 710, 25, 0, 1, sb.frame_of(newcomer, 24'h090000, 16'h0006));
    run_plan();
    core_wait(40);
    drain_candidates();
    reg_check(partition_hop(6), REG_DROPPED_CHARGES, 32'd1, "DROPPED_CHARGES after a smaller newcomer");

    // Larger newcomer takes the row: final candidate, then its own
    start = core_cycle + 10;
    sb.plan_candidate(25, newcomer, 5, start);
    run_plan();
    core_wait(40);
    drain_candidates();
    edge_final = sb.drivers[25].last_accept_edge;
    latency = sb.latency_of(newcomer, edge_final);
    if (latency != 11)
      fail($sformatf("newcomer after a final candidate: latency %0d, expected 11", latency));
    latency = sb.latency_of(resident, edge_final);
    if (latency != 9)
      fail($sformatf("final candidate: latency %0d, expected 9", latency));
    check_list_entries(3);

    // One frame per partition on successive edges, partition 7 first
    for (int q = 0; q < 8; q++)
      sid[q] = sb.fresh_sid();
    start = core_cycle + 10;
    for (int q = 0; q < 8; q++)
      sb.plan_candidate(4*q + 2, sid[q], 3, start + (7 - q));
    run_plan();
    core_wait(60);
    drain_candidates();
    check_list_counters();
    check_list_entries(11);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);

    takeover_everywhere();
    fill_candidate_queues();
    overflow_candidate_queue();
  endtask

  // Seven partitions send a candidate and partition 0 sends seven two edges
  // later, four of them from port 0. The spine input and the queue hold six,
  // so the seventh, of its own initiator, is dropped and counted while the
  // intake goes on.
  task automatic overflow_candidate_queue();
    logic [23:0] shared;
    logic [23:0] lost;
    longint      at;
    int          lead;
    shared = sb.fresh_sid();
    lost = sb.fresh_sid();
    sb.queue_drops[lost] = 1;
    at = core_cycle + 1500;
    lead = 1300;
    for (int q = 1; q < 8; q++)
      sb.plan_charge(4*q + 2, at, sb.frame_of(shared, 24'h0F0300 + 24'(4*q + 2), 16'h0100));
    sb.plan_hold(at - lead - 10, 0, 1);
    for (int k = 0; k < 3; k++)
      sb.plan_charge(0, at - lead + 300 * k, sb.frame_of(shared, 24'h0F0400, 16'(k)));
    sb.plan_charge(0, at + 2, sb.frame_of(lost, 24'h0F0400, 16'h0003));
    sb.plan_hold(at + 2, 0, 0);
    for (int i = 1; i < 4; i++)
      sb.plan_charge(i, at + 2, sb.frame_of(shared, 24'h0F0400 + 24'(i), 16'h0000));
    run_plan();
    core_wait(60);
    drain_candidates();
    sb.queue_drops.delete();
    if (sb.partitions[0].dropped_candidates != 1)
      fail($sformatf("bench: %0d candidates of partition 0 predicted dropped, expected 1",
                     sb.partitions[0].dropped_candidates));
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // A resident of 10 units in every partition, worn down to 7 by a newcomer
  // that then takes the row, and taken back at 9 units. The final candidates
  // of 7 and 8 units must leave the list totals of 10 and 8 as they are.
  task automatic takeover_everywhere();
    logic [23:0] resident;
    logic [23:0] newcomer;
    longint      start;
    longint      at;
    int          p;
    resident = sb.fresh_sid();
    newcomer = sb.sid_on_row(totals_row(resident), resident);
    for (int q = 0; q < 8; q++)
      load_credit(4*q + 3, 1);
    start = core_cycle + 10;
    for (int q = 0; q < 8; q++) begin
      p = 4*q + 3;
      at = start + 16 * q;
      sb.plan_credit(at, p, 0, 1, sb.frame_of(24'hFFFFF0 + 24'(p % 16), 24'h0E0000, 16'h0));
      at += 1285 + 7;
      sb.plan_charge(p, at, sb.frame_of(resident, 24'h0E0000 + 24'(p), 16'h0040));
      at += 389 + 7;
      sb.plan_charge(p, at, sb.frame_of(newcomer, 24'h0E0100 + 24'(p), 16'h0041));
      at += 1029 + 7;
      sb.plan_charge(p, at, sb.frame_of(newcomer, 24'h0E0100 + 24'(p), 16'h0041));
      at += 1157 + 7;
      sb.plan_charge(p, at, sb.frame_of(resident, 24'h0E0000 + 24'(p), 16'h0040));
    end
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_counters();
    check_list_entries(3);
  endtask

  // Seven partitions send a candidate and the eighth sends six two edges
  // later, the first two of them held back at its port. The merge serves the
  // seven older ones first, and the spine input holds two, so the sixth waits
  // in the last entry of the partition's candidate queue. The sixth has an
  // S_ID of a complementary pair and more units in each round, so that the
  // list always takes it. The others share one initiator, which the list
  // always matches.
  task automatic fill_candidate_queues();
    logic [23:0] shared;
    logic [23:0] pattern [8][2];
    longint      start;
    longint      at;
    int          round;
    int          lead;
    shared = sb.fresh_sid();
    for (int q = 0; q < 8; q++)
      sb.complement_pair(16'h0100, pattern[q][0], pattern[q][1]);

    // Ports not used so far start an interval
    for (int p = 0; p < PORTS; p++)
      if (!sb.drivers[p].model.credit_valid)
        load_credit(p, 1);
    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++)
      if (sb.drivers[p].model.count != 0)
        sb.plan_credit(start + 2 * p, p, 0, 1, sb.frame_of(24'hFFFFF0 + 24'(p % 16), 24'h0F0000, 16'(p)));

    // Rounds of one partition are eight rounds apart, beyond the lead of the held frame
    for (int k = 0; k < 2; k++)
      for (int q = 0; q < 8; q++) begin
        round = 8*k + q;
        at = start + 1600 + 600 * round;
        lead = 1300 + 160 * round;
        for (int other = 0; other < 8; other++)
          if (other != q)
            sb.plan_charge(4*other + 2, at, sb.frame_of(shared, 24'h0F0000 + 24'(4*other + 2), 16'(round)));
        sb.plan_hold(at - lead - 10, 4*q, 1);
        sb.plan_charge(4*q, at - lead, sb.frame_of(shared, 24'h0F0000 + 24'(4*q), 16'(round)));
        sb.plan_charge(4*q, at - lead + 300, sb.frame_of(shared, 24'h0F0200 + 24'(4*q), 16'(round)));
        sb.plan_charge(4*q, at + 2, sb.frame_of(pattern[q][k], 24'h0F0100 + 24'(4*q), 16'(round)));
        sb.plan_hold(at + 2, 4*q, 0);
        for (int i = 1; i < 4; i++)
          sb.plan_charge(4*q + i, at + 2, sb.frame_of(shared, 24'h0F0000 + 24'(4*q + i), 16'(round)));
      end
    run_plan();
    core_wait(60);
    drain_candidates();
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // --------------------------------------------------------------------------

  task automatic run_long_interval();
    localparam int P = 26;
    logic [23:0] sid;
    longint      start;
    int          length;
    power_up();
    first_access_after_power_up();
    if (use_pll)
      bring_up_pll(32, 300);
    sb.exact_timing = 1;
    sid = sb.fresh_sid();
    length = 32'h0001_9F0A + 40;
    set_thresholds(P / 4, 32'(length / 128), 5'd13);
    load_credit(P, 1);

    // Default ALARM_THRESHOLD of 106,250 cycles
    start = core_cycle + 10;
    window_for_edge(start);
    sb.request_credit(P, 0, 1, sb.frame_of(24'hFFFF00, 24'h070000, 16'h0));
    core_wait(64000);
    check_port(P);
    window_for_edge(start + length);
    sb.request_credit(P, 1, 0);
    core_wait(20);
    check_port(P);
    window_for_edge(core_cycle + 8);
    sb.request_credit(P, 0, 1, sb.frame_of(sid, 24'h070001, 16'h0004));
    core_wait(40);
    drain_candidates();
    check_list_entries(2);
    check_partition_counters(P / 4);

    // Sticky alarm and longest interval clear on write
    reg_write(partition_hop(P / 4), REG_PORT_STATUS + 8'(P % 4), 32'h0004_0000, STATUS_DONE, "PORT_STATUS");
    sb.drivers[P].model.clear_sticky(32'h0004_0000, core_cycle);
    reg_write(partition_hop(P / 4), REG_LONGEST_INTERVAL + 8'(P % 4), 32'd0, STATUS_DONE, "LONGEST_INTERVAL");
    sb.drivers[P].model.longest = 0;
    check_port(P);

    // Every port in turn
    sweep_charge_queues();
    sweep_disabled_ports();
    sweep_intervals();
  endtask

  // Owners of the charges in the port sweeps, and newcomers on their rows
  logic [23:0] sweep_owner [PORTS];
  logic [23:0] sweep_other [PORTS];

  // Credit events of three frames after each interval, so that charged and
  // zero entries pass through every position of every charge queue. The
  // zero charges belong to a newcomer on the owner's totals row, where any
  // charge at all would count in DROPPED_CHARGES.
  task automatic sweep_charge_queues();
    longint      start;
    longint      at;
    logic [71:0] filler;
    for (int q = 0; q < 8; q++)
      set_thresholds(q, 32'd1, 5'd0);
    for (int p = 0; p < PORTS; p++) begin
      sweep_owner[p] = sb.fresh_sid();
      sweep_other[p] = sb.sid_on_row(totals_row(sweep_owner[p]), sweep_owner[p]);
    end

    // Full credit back on a port that is still in an interval
    window_for_edge(core_cycle + 4);
    for (int p = 0; p < PORTS; p++)
      if (sb.drivers[p].model.credit_valid && sb.drivers[p].model.count < sb.drivers[p].model.bb_credit)
        sb.request_credit(p, int'(sb.drivers[p].model.bb_credit - sb.drivers[p].model.count), 0);
    core_wait(4);
    for (int p = 0; p < PORTS; p++)
      load_credit(p, 3);

    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++) begin
      at = start + 8 * p;
      filler = sb.frame_of(24'hFFFFF0 + 24'(p % 16), 24'h0B0000, 16'(p));
      sb.plan_credit(at, p, 0, 3, filler);
      for (int k = 0; k < 4; k++) begin
        sb.plan_credit(at + 200 + 210 * k, p, 3, 0);
        sb.plan_frames(at + 210 + 210 * k, p, 0, 3, sb.frame_of(sweep_owner[p], 24'h0B0000 + 24'(p), 16'(k)),
                       sb.frame_of(sweep_other[p], 24'h0C0000 + 24'(p), 16'(k)));
      end
      sb.plan_credit(at + 1040, p, 3, 0);
      sb.plan_credit(at + 1050, p, 0, 1, sb.frame_of(sweep_owner[p], 24'h0B0000 + 24'(p), 16'h0004));
      sb.plan_credit(at + 1060, p, 1, 0);
    end
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_counters();
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // BB_CREDIT of 0 stops monitoring. The R_RDY and frame that follow start
  // no interval and carry no charge, and the low alarm threshold never fires.
  task automatic sweep_disabled_ports();
    longint start;
    for (int p = 0; p < PORTS; p++) begin
      set_alarm_threshold(p, 32'd10);
      load_credit(p, 0);
    end
    for (int p = 0; p < PORTS; p++)
      check_port(p);
    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++) begin
      sb.plan_credit(start + 8 * p, p, 1, 0);
      sb.plan_credit(start + 8 * p + 30, p, 0, 1, sb.frame_of(sweep_other[p], 24'h0C0000 + 24'(p), 16'h0010));
    end
    run_plan();
    core_wait(60);

    // Six frames reported sent without frame events overflow each charge
    // queue, and five frame events pop it empty once more than it holds
    start = core_cycle + 10;
    window_for_edge(start);
    for (int p = 0; p < PORTS; p++)
      sb.request_unpresented(p, 3);
    window_for_edge(start + 2);
    for (int p = 0; p < PORTS; p++)
      sb.request_unpresented(p, 3);
    core_wait(4);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 5; k++)
        sb.present_unreported(p, sb.frame_of(sweep_other[p], 24'h0C0100 + 24'(p), 16'(k)));
    core_wait(80);
    for (int p = 0; p < PORTS; p++) begin
      load_credit(p, 1);
      reg_check(partition_hop(p / 4), REG_PORT_STATUS + 8'(p % 4), sb.drivers[p].model.port_status(core_cycle),
                $sformatf("PORT_STATUS[%0d] after BB_CREDIT 1", p));
    end
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // One interval per port, 4,096 to 32,767 cycles long, over its alarm
  // threshold. Sticky alarm and longest interval are read and cleared, then
  // each port's charge goes to its own initiator in increasing order, so that
  // every candidate enters the list.
  task automatic sweep_intervals();
    int          length [PORTS];
    int          order [$];
    logic [23:0] sid [PORTS];
    longint      start;
    for (int p = 0; p < PORTS; p++) begin
      length[p] = 4096 + 128 * p + (37 * p) % 128 + 8192 * (p % 2) + 16384 * ((p / 2) % 2);
      sid[p] = sb.fresh_sid();
      set_alarm_threshold(p, 32'(length[p] / 2 + 5 * p));
    end
    start = core_cycle + 10;
    for (int p = 0; p < PORTS; p++)
      sb.plan_interval(p, start + 3 * p, length[p]);
    run_plan();
    core_wait(20);
    for (int p = 0; p < PORTS; p++)
      check_port(p);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(partition_hop(p / 4), REG_PORT_STATUS + 8'(p % 4), 32'h0004_0000, STATUS_DONE, "PORT_STATUS");
      sb.drivers[p].model.clear_sticky(32'h0004_0000, core_cycle);
      reg_write(partition_hop(p / 4), REG_LONGEST_INTERVAL + 8'(p % 4), 32'd0, STATUS_DONE, "LONGEST_INTERVAL");
      sb.drivers[p].model.longest = 0;
    end
    for (int p = 0; p < PORTS; p++)
      check_port(p);

    for (int p = 0; p < PORTS; p++)
      order.push_back(p);
    order.sort() with (length[item]);
    start = core_cycle + 10;
    foreach (order[k])
      sb.plan_credit(start + 10 * k, order[k], 0, 1, sb.frame_of(sid[order[k]], 24'h0D0000 + 24'(order[k]), 16'h0020));
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_counters();
    check_list_entries(sb.list_model.depth + 1);
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
  endtask

  // --------------------------------------------------------------------------

  task automatic run_pll_bringup();
    real         powered;
    real         gap;
    real         first_write;
    power_up();
    first_access_after_power_up();

    // Reset values
    reg_check(HOP_MASTER, REG_PLL_CTRL, RESET_PLL_CTRL, "PLL_CTRL");
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'd0, "PLL_STATUS", 32'h0000_000F);
    reg_check(HOP_MASTER, REG_PLL_SETTLE, RESET_PLL_SETTLE, "PLL_SETTLE");
    reg_check(HOP_MASTER, REG_LIST_SELECT, 32'd0, "LIST_SELECT");
    reg_write(HOP_MASTER, REG_LIST_SELECT, 32'h0000_00EA, STATUS_DONE, "LIST_SELECT");
    reg_check(HOP_MASTER, REG_LIST_SELECT, 32'h0000_000A, "LIST_SELECT of 5 bits");

    // Bypass kept while powered down
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A02, STATUS_ERROR, "clear bypass, powered down");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, STATUS_ERROR, "clear bypass and power-down");
    reg_check(HOP_MASTER, REG_PLL_CTRL, RESET_PLL_CTRL, "PLL_CTRL after refused writes");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B03, STATUS_DONE, "multiplier in bypass");
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B03, "PLL_CTRL");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A03, STATUS_DONE, "multiplier back");

    // Power up with the default settle time of 1024 ring cycles
    core_pll_sim_pkg::lock_time_ns = 2000;
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A01, STATUS_DONE, "power up");
    powered = $realtime;
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0002, "PLL_STATUS settling", 32'h0000_000F);
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, STATUS_ERROR, "clear bypass before lock");
    while ($realtime < powered + 2600.0)
      ring_wait(10);
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_000A, "PLL_STATUS raw lock, settling", 32'h0000_000F);
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, STATUS_ERROR, "clear bypass while settling");
    while ($realtime < powered + 1024.0 * RING_PERIOD - 400.0)
      ring_wait(10);
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_000A, "PLL_STATUS end of settling", 32'h0000_000F);
    while ($realtime < powered + 1024.0 * RING_PERIOD + 400.0)
      ring_wait(10);
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0009, "PLL_STATUS locked", 32'h0000_000F);

    // Multiplier change, then at once a bypass clear
    reg_write(HOP_MASTER, REG_PLL_SETTLE, 32'd64, STATUS_DONE, "PLL_SETTLE");
    core_pll_sim_pkg::lock_time_ns = 600;
    first_write = $realtime;
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B01, STATUS_DONE, "multiplier 11 in bypass");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B00, STATUS_ERROR, "clear bypass right after a multiplier change");
    gap = $realtime - first_write;
    note($sformatf("settle rule: bypass clear refused %0.1f ns after the multiplier write began", gap));
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A01, STATUS_DONE, "multiplier 10 in bypass");
    ring_wait(30);
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0000, "PLL_STATUS after a multiplier change", 32'h0000_0009);
    wait_lock(5000.0);

    // Bypass clears only alone
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B00, STATUS_ERROR, "clear bypass and change multiplier");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A02, STATUS_ERROR, "clear bypass and power down");
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A01, "PLL_CTRL");

    // Traffic on two ports across the switch
    set_thresholds(0, 32'h55, 5'd13);
    load_credit(0, 8);
    load_credit(31, 8);
    sb.make_initiators(4);
    sb.start_random_port(0, 0);
    sb.start_random_port(31, 0);
    core_wait(200);
    switch_checked();

    // After the switch reset the configuration is back at reset
    reg_check(0, REG_TOTAL_THRESHOLD, RESET_TOTAL_THRESHOLD, "TOTAL_THRESHOLD after the switch reset");
    reg_check(0, REG_BB_CREDIT, 32'd0, "BB_CREDIT after the switch reset");
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0009, "PLL_STATUS on the PLL", 32'h0000_000F);
    reg_check(HOP_MASTER, REG_LIST_UPDATES, 32'd0, "LIST_UPDATES after the switch reset");

    // Configuration pins held while the PLL clocks the core
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B00, STATUS_ERROR, "multiplier without bypass");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A02, STATUS_ERROR, "power down without bypass");
    reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0B01, STATUS_ERROR, "set bypass and change multiplier");
    ring_wait(60);
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0009, "PLL_STATUS after refused writes", 32'h0000_000F);
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL on the PLL");

    // Traffic at 941 ps after the switch
    for (int p = 0; p < PORTS; p++)
      sb.drivers[p].random_mode = 0;
    core_wait(20);
    set_thresholds(0, 32'd1, 5'd0);
    load_credit(2, 1);
    sb.plan_candidate(2, sb.fresh_sid(), 2, core_cycle + 10);
    run_plan();
    core_wait(40);
    drain_candidates();
    check_list_entries(1);

    // Back to bypass, which is always accepted
    switch_clock(32'h0000_0A01, ref_period, "PLL_CTRL set bypass");
    core_wait(20);
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A01, "PLL_CTRL back in bypass");

    // Scan test mode entered while the PLL clocks the core
    switch_to_pll();
    scan_test_mode();
  endtask

  // test_mode bypasses and powers down the PLL whatever PLL_CTRL holds. The
  // core state is lost at the unsynchronized clock change, so the per-edge
  // model stops until both resets have been applied after the test.
  task automatic scan_test_mode();
    sb.core_state = CORE_UNKNOWN;
    clock_window = 1;
    core_period = ref_period;
    test_mode = 1'b1;
    ring_wait(3);
    clock_window = 0;
    ring_wait(40);
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL in test mode");
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0000, "PLL_STATUS in test mode", 32'h0000_000F);

    // Both resets while test_mode still bypasses the reset synchronizers
    sb.core_state = CORE_RESET;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.001;
    if (fev_ready !== 32'd0 || alarm !== 32'd0 || list_upd_valid !== 1'b0)
      fail($sformatf("test mode reset: fev_ready %08h, alarm %08h, list_upd_valid %b right after rst_n fell",
                     fev_ready, alarm, list_upd_valid));
    ring_wait(4);
    test_mode = 1'b0;
    ring_wait(2);
    power_up();
    first_access_after_power_up();
    reg_check(HOP_MASTER, REG_PLL_CTRL, RESET_PLL_CTRL, "PLL_CTRL after scan test");
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0000, "PLL_STATUS after scan test", 32'h0000_000F);
    reg_check(0, REG_TOTAL_THRESHOLD, RESET_TOTAL_THRESHOLD, "TOTAL_THRESHOLD after scan test");
    reg_check(HOP_MASTER, REG_LIST_UPDATES, 32'd0, "LIST_UPDATES after scan test");
  endtask

  // Switch reset spans 8 ring cycles before to 16 after the bypass pin change
  task automatic switch_checked();
    real earliest;
    real after;
    switch_to_pll(1);
    if (last_old_rise < 0.0 || first_new_rise < 0.0) begin
      fail("clock switch not seen on pc_clk");
      return;
    end
    note($sformatf("clock switch between %0.3f and %0.3f ns, fev_ready fell at %0.3f ns and rose again at %0.3f ns",
                   last_old_rise, first_new_rise, ready_fall_before_switch, ready_rise_time));
    earliest = first_new_rise - 8.0 * RING_PERIOD + 1.0;
    if (ready_fall_before_switch > earliest)
      fail($sformatf("fev_ready high until %0.3f ns, within 8 ring cycles of the clock switch", ready_fall_before_switch));
    after = last_old_rise + 16.0 * RING_PERIOD + 256.0 * core_period;
    if (ready_rise_time < after)
      fail($sformatf("fev_ready rose at %0.3f ns, before the switch reset and clear end at %0.3f ns",
                     ready_rise_time, after));
    if (ready_rise_time > after + 200.0)
      fail($sformatf("fev_ready rose only at %0.3f ns", ready_rise_time));
  endtask

  // --------------------------------------------------------------------------

  // Write to ALARM_THRESHOLD[p] lost in a ring reset asserted delay ring
  // cycles after acceptance, then a read in the first ring cycle after release
  task automatic lost_write(int delay, int p, logic [31:0] old_value, logic [31:0] new_value, bit list_first = 0);
    logic [1:0]  status;
    logic [31:0] data;
    bit          inflight_seen;
    logic [1:0]  inflight_status;
    int          waited;
    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = 1'b1;
    ring_req_hop = partition_hop(p / 4);
    ring_req_addr = REG_ALARM_THRESHOLD + 8'(p % 4);
    ring_req_wdata = new_value;
    while (ring_req_ready !== 1'b1)
      @(negedge ring_clk);
    ring_outstanding = 1;
    ring_outstanding_write = 1;
    ring_accept_edge = ring_edges + 1;
    ring_ready_flagged = 0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    inflight_seen = 0;
    repeat (delay) begin
      @(negedge ring_clk);
      if (ring_rsp_valid === 1'b1)
        fail("write answered before the ring reset; the reset came too late");
    end
    #(2.3);
    ring_rst_n = 1'b0;
    note($sformatf("ring_rst_n asserted %0d ring cycles after a write to port %0d was accepted", delay, p));
    for (int k = 0; k < 12; k++) begin
      @(negedge ring_clk);
      if (ring_rsp_valid === 1'b1) begin
        if (k != 0)
          fail($sformatf("status for the write lost in a ring reset came %0d ring edges after the first", k));
        inflight_seen = 1;
        inflight_status = ring_rsp_status;
      end
    end
    #(1.7);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");

    // Read in the first ring cycle after release; the lost write answers
    // first. LIST_SELECT is back at 0, and the snapshot is kept.
    ring_req_valid = 1'b1;
    ring_req_write = 1'b0;
    ring_req_hop = list_first ? HOP_MASTER : partition_hop(p / 4);
    ring_req_addr = list_first ? REG_LIST_SID : REG_ALARM_THRESHOLD + 8'(p % 4);
    ring_req_wdata = 32'd0;
    waited = 0;
    while (ring_req_ready !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      if (ring_rsp_valid === 1'b1 && !inflight_seen) begin
        inflight_seen = 1;
        inflight_status = ring_rsp_status;
      end
    end
    if (!inflight_seen) begin
      fail("no response for the write in flight across the ring reset");
      ring_outstanding = 0;
    end else if (inflight_status !== STATUS_ERROR) begin
      fail($sformatf("write in flight across the ring reset answered status %0d", inflight_status));
    end
    ring_outstanding = 1;
    ring_outstanding_write = 0;
    ring_accept_edge = ring_edges + 1;
    ring_ready_flagged = 0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    waited = 0;
    while (ring_rsp_valid !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_rsp_status;
    data = ring_rsp_rdata;
    if (list_first) begin
      if (status !== STATUS_DONE || data !== strip_list_model::field(sb.list_model.snapshot, 0, REG_LIST_SID))
        fail($sformatf("LIST_SID in the first access after the ring reset: status %0d, %08h, expected %08h",
                       status, data, strip_list_model::field(sb.list_model.snapshot, 0, REG_LIST_SID)));
      @(negedge ring_clk);
      reg_read(partition_hop(p / 4), REG_ALARM_THRESHOLD + 8'(p % 4), data, status);
    end
    if (status !== STATUS_DONE)
      fail($sformatf("first access after the ring reset answered status %0d", status));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("ALARM_THRESHOLD[%0d] reads %08h after the lost write, neither %08h nor %08h",
                     p, data, old_value, new_value));
    else begin
      if (data == new_value)
        note("write lost in the ring reset had landed");
      else
        note("write lost in the ring reset did not land");
      sb.drivers[p].model.alarm_threshold = data;
    end
    @(negedge ring_clk);

  endtask

  task automatic run_ring_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    power_up();
    first_access_after_power_up();
    bring_up_pll(32, 300);
    sb.make_initiators(16);
    configure_random_traffic(32'd3, 5'd2);
    reg_write(HOP_MASTER, REG_LIST_SELECT, 32'd5, STATUS_DONE, "LIST_SELECT");
    old_value = 32'h0000_8888;
    new_value = 32'h7777_0000;
    set_alarm_threshold(25, old_value);
    core_wait(500);

    // Ring resets while writes travel to u_pg6. The list runs on, and the
    // first access after the second reset reads the snapshot taken before.
    lost_write(12, 25, old_value, new_value);
    core_wait(200);
    set_alarm_threshold(24, old_value);
    sweep_in_traffic("traffic before a ring reset");
    reg_write(HOP_MASTER, REG_LIST_SELECT, 32'd5, STATUS_DONE, "LIST_SELECT");
    lost_write(22, 24, old_value, new_value, 1);

    // Ring registers back at reset, PLL_CTRL and the core configuration kept
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL after ring reset");
    reg_check(HOP_MASTER, REG_PLL_SETTLE, RESET_PLL_SETTLE, "PLL_SETTLE after ring reset");
    reg_check(HOP_MASTER, REG_LIST_SELECT, 32'd0, "LIST_SELECT after ring reset");
    reg_check(HOP_MASTER, REG_PLL_STATUS, 32'h0000_0009, "PLL_STATUS after ring reset", 32'h0000_000F);
    for (int q = 0; q < 8; q++) begin
      reg_check(partition_hop(q), REG_TOTAL_THRESHOLD, 32'd3, $sformatf("TOTAL_THRESHOLD[%0d]", q));
      reg_check(partition_hop(q), REG_STEP_LOG2, 32'd2, $sformatf("STEP_LOG2[%0d]", q));
      reg_check(partition_hop(q), REG_ALARM_THRESHOLD + 8'd3, sb.drivers[4*q + 3].model.alarm_threshold,
                $sformatf("ALARM_THRESHOLD[%0d]", 4*q + 3));
      for (int i = 0; i < 4; i++)
        reg_check(partition_hop(q), REG_BB_CREDIT + 8'(i), sb.drivers[4*q + i].model.bb_credit,
                  $sformatf("BB_CREDIT[%0d]", 4*q + i));
    end

    // Address errors
    reg_check(partition_hop(1), 8'h18, 32'd0, "unmapped partition address", 32'd0, STATUS_NO_REG);
    reg_write(partition_hop(7), REG_ID, 32'd1, STATUS_NO_REG, "ID");
    reg_write(partition_hop(2), REG_EVENTS_ACCEPTED, 32'd1, STATUS_NO_REG, "EVENTS_ACCEPTED");
    reg_check(HOP_MASTER, 8'h05, 32'd0, "unmapped master address", 32'd0, STATUS_NO_REG);
    reg_check(HOP_MASTER, REG_LIST_COMMAND, 32'd0, "LIST_COMMAND read");
    for (int k = 0; k < 8; k++)
      reg_check(HOP_MASTER, 8'h18 + 8'(k), 32'd0, "retired LIST_TOTAL address", 32'd0, STATUS_NO_REG);
    reg_check(HOP_MASTER, 8'h14, 32'd0, "unmapped list address", 32'd0, STATUS_NO_REG);
    reg_write(HOP_MASTER, REG_LIST_SID, 32'd1, STATUS_NO_REG, "LIST_SID");
    reg_write(HOP_MASTER, REG_LIST_CAPTURES, 32'd1, STATUS_NO_REG, "LIST_CAPTURES");
    reg_write(HOP_MASTER, REG_PLL_STATUS, 32'd1, STATUS_NO_REG, "PLL_STATUS");
    reg_write(HOP_MASTER, REG_LIST_UPDATES, 32'd1, STATUS_NO_REG, "LIST_UPDATES");
    reg_check(9, REG_ID, 32'd0, "hop 9", 32'd0, STATUS_NO_NODE);
    reg_write(15, REG_BB_CREDIT, 32'd1, STATUS_NO_NODE, "hop 15");
    core_wait(300);
    stop_random_traffic();
    drain_candidates();
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
    check_list_counters();
    check_list_entries(4);
  endtask

  // --------------------------------------------------------------------------

  // rst_n asserted delay ring cycles after the host's request is accepted,
  // on quiet ports. Depending on the delay the access completes first or
  // answers status 1, and it never takes effect after the reset.
  // The earliest reset must cut the access and the latest must find it
  // done, with a single change between them
  task automatic reset_sweep(int hop, logic [7:0] addr, bit write, int first, int last);
    logic [1:0] status;
    logic [1:0] previous;
    for (int delay = first; delay < last; delay++) begin
      reset_in_access(hop, addr, write, delay, status);
      if (delay == first && status !== STATUS_ERROR)
        fail($sformatf("core reset %0d ring cycles after acceptance did not cut the access to hop %0d", delay, hop));
      if (delay == last - 1 && status !== STATUS_DONE)
        fail($sformatf("core reset %0d ring cycles after acceptance cut the access to hop %0d", delay, hop));
      if (delay > first && previous === STATUS_DONE && status !== STATUS_DONE)
        fail($sformatf("access to hop %0d cut by a core reset %0d ring cycles after acceptance but not earlier",
                       hop, delay));
      previous = status;
    end
  endtask

  // A short reset is released two core cycles after its assertion, while the
  // access may still wait for the core.
  task automatic reset_in_access(int hop, logic [7:0] addr, bit write, int delay, output logic [1:0] status,
                                 input bit short_reset = 0);
    longint release_edge;
    fork
      reg_op(write, hop, addr, 32'h0000_0055, 32'd0, 0, STATUS_DONE, 0, "access cut by a core reset", 0);
      begin
        wait (ring_outstanding);
        ring_wait(delay);
        #(2.3);
        sb.core_state = CORE_RESET;
        rst_n = 1'b0;
        if (short_reset) begin
          repeat (2) @(posedge pc_clk[0]);
          #(core_period * 0.25);
          rst_n = 1'b1;
          release_edge = core_cycle + 1;
        end
      end
    join
    if (got_status !== STATUS_DONE && got_status !== STATUS_ERROR)
      fail($sformatf("access to hop %0d address %02h cut by a core reset after %0d ring cycles: status %0d",
                     hop, addr, delay, got_status));
    else
      note($sformatf("%s reset %0d ring cycles after acceptance: hop %0d address %02h answered status %0d",
                     short_reset ? "short core" : "core", delay, hop, addr, got_status));
    status = got_status;
    sb.reset_models();
    if (!short_reset) begin
      ring_wait(3);
      @(posedge pc_clk[0]);
      #(core_period * 0.25);
      rst_n = 1'b1;
      release_edge = core_cycle + 1;
    end
    sb.grants_from = release_edge + 256;
    sb.core_state = CORE_ACTIVE;
    wait_partitions_cleared();
    if (write)
      reg_check(hop, addr, RESET_TOTAL_THRESHOLD, "register written across a core reset");
    else
      reg_check(hop, addr, 32'd0, "LIST_UPDATES after a core reset");
  endtask

  task automatic run_core_reset();
    longint      release_edge;
    power_up();
    first_access_after_power_up();
    bring_up_pll(32, 300);
    sb.make_initiators(16);
    configure_random_traffic(32'd3, 5'd2);
    core_wait(1200);
    sweep_in_traffic("traffic before a core reset");
    core_wait(100);
    #(core_period * 0.25);
    if (alarm === 32'd0)
      note("no alarm was high when the core reset was asserted");

    // Core reset in mid-traffic, away from the edges
    sb.core_state = CORE_RESET;
    rst_n = 1'b0;
    #0.001;
    if (fev_ready !== 32'd0)
      fail($sformatf("fev_ready %08h right after rst_n fell", fev_ready));
    if (alarm !== 32'd0)
      fail($sformatf("alarm %08h right after rst_n fell", alarm));
    for (int p = 0; p < PORTS; p++)
      sb.drivers[p].random_mode = 0;
    sb.reset_models();

    // Ring side keeps running; the core answers status 1
    reg_write(partition_hop(3), REG_TOTAL_THRESHOLD, 32'h77, STATUS_ERROR, "TOTAL_THRESHOLD in reset");
    reg_check(HOP_MASTER, REG_LIST_UPDATES, 32'd0, "LIST_UPDATES in reset", 32'hFFFF_FFFF, STATUS_ERROR);
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL in core reset");
    reg_check(HOP_MASTER, 8'h05, 32'd0, "unmapped master address in core reset", 32'd0, STATUS_NO_REG);
    reg_write(HOP_MASTER, REG_CAND_TOTAL, 32'd1, STATUS_NO_REG, "CAND_TOTAL in core reset");
    reg_write(HOP_MASTER, REG_LIST_COMMAND, COMMAND_CAPTURE, STATUS_ERROR, "LIST_COMMAND in core reset");
    reg_check(HOP_MASTER, REG_LIST_SID, 32'd0, "LIST_SID in core reset", 32'hFFFF_FFFF, STATUS_ERROR);
    ring_wait(3);

    // Ring write at release, frame event in the first cycle after the
    // synchronizer, whose two edges ignore credit events
    @(posedge pc_clk[0]);
    #(core_period * 0.25);
    rst_n = 1'b1;
    release_edge = core_cycle + 1;
    sb.grants_from = release_edge + 256;
    sb.core_state = CORE_ACTIVE;
    fork
      begin
        window_for_edge(release_edge + 2);
        sb.request_credit(9, 0, 1, sb.frame_of(24'hABCDEF, 24'h080000, 16'h0005));
      end
      reg_op(1, 0, REG_TOTAL_THRESHOLD, 32'h99, 32'd0, 1, STATUS_ERROR, 0,
             "TOTAL_THRESHOLD[0] in the first cycle after core reset", 1);
    join
    reg_check(HOP_MASTER, REG_LIST_UPDATES, 32'd0, "LIST_UPDATES after core reset");
    wait_partitions_cleared();
    core_wait(20);
    if (sb.drivers[9].last_accept_edge < release_edge)
      fail("frame presented at release was not accepted");
    else if (sb.drivers[9].last_accept_edge < release_edge + 256)
      fail($sformatf("frame accepted at edge %0d, release at %0d", sb.drivers[9].last_accept_edge, release_edge));

    // Reset values and no late effect of refused writes
    reg_check(0, REG_TOTAL_THRESHOLD, RESET_TOTAL_THRESHOLD, "TOTAL_THRESHOLD[0] after refused write");
    reg_check(partition_hop(3), REG_TOTAL_THRESHOLD, RESET_TOTAL_THRESHOLD, "TOTAL_THRESHOLD[3] after refused write");
    reg_check(partition_hop(3), REG_STEP_LOG2, RESET_STEP_LOG2, "STEP_LOG2[3]");
    reg_check(partition_hop(5), REG_BB_CREDIT + 8'd2, 32'd0, "BB_CREDIT[22]");
    reg_check(partition_hop(5), REG_ALARM_THRESHOLD + 8'd3, RESET_ALARM_THRESHOLD, "ALARM_THRESHOLD[23]");
    reg_check(partition_hop(2), REG_PORT_STATUS + 8'd1, 32'd0, "PORT_STATUS[9]", 32'h0001_FFFF);
    check_list_counters();
    check_snapshot(2);
    check_list_entries(2);
    for (int q = 0; q < 8; q++)
      reg_check(partition_hop(q), REG_EVENTS_ACCEPTED, sb.partitions[q].events_accepted,
                $sformatf("EVENTS_ACCEPTED[%0d] after core reset", q));

    // Core resets that cut a partition access and a list read in flight
    reset_sweep(0, REG_TOTAL_THRESHOLD, 1, 4, 16);
    reset_sweep(HOP_MASTER, REG_LIST_UPDATES, 0, 0, 8);

    // Short core resets that end before the list read is answered. The
    // read may complete either way, and the list must take the next one.
    for (int delay = 0; delay < 6; delay++) begin
      logic [1:0] status;
      reset_in_access(HOP_MASTER, REG_LIST_UPDATES, 0, delay, status, 1);
    end

    // Traffic again, then a core reset with a list capture at its release
    configure_random_traffic(32'd3, 5'd2);
    core_wait(800);
    list_capture_at_core_release();
    configure_random_traffic(32'd3, 5'd2);
    core_wait(800);
    stop_random_traffic();
    drain_candidates();
    for (int q = 0; q < 8; q++)
      check_partition_counters(q);
    check_list_counters();
    check_list_entries(3);
  endtask

  // Core reset in mid-traffic, and a capture request in the first ring
  // cycle after the release. It completes with status 0 after the core side
  // is up, taking the empty list, or with status 1 and no effect.
  task automatic list_capture_at_core_release();
    #(core_period * 0.25);
    sb.core_state = CORE_RESET;
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      sb.drivers[p].random_mode = 0;
    sb.reset_models();
    ring_wait(4);
    @(negedge ring_clk);
    #(2.1);
    rst_n = 1'b1;
    sb.grants_from = core_cycle + 257;
    sb.core_state = CORE_ACTIVE;
    reg_op(1, HOP_MASTER, REG_LIST_COMMAND, COMMAND_CAPTURE, 32'd0, 0, STATUS_DONE, 0,
           "LIST_COMMAND in the first cycle after core reset", 1);
    note($sformatf("capture in the first ring cycle after core reset answered status %0d", got_status));
    if (got_status === STATUS_DONE)
      sb.list_model.capture();
    else if (got_status !== STATUS_ERROR)
      fail($sformatf("capture in the first ring cycle after core reset answered status %0d", got_status));
    reg_check(HOP_MASTER, REG_LIST_CAPTURES, sb.list_model.captures, "LIST_CAPTURES after a capture at release");
    check_snapshot(2);
    wait_partitions_cleared();
  endtask

  // ==========================================================================
  // Core reset in a master core access
  // ==========================================================================

  real    core_release_time = -1.0;
  longint core_release_ring_edge = 0;
  int     late_error_cycles = -1;

  // The core logic leaves reset at the second core edge after rst_n rises
  task automatic mark_core_release();
    @(posedge pc_clk[0]);
    @(posedge pc_clk[0]);
    core_release_time = $realtime;
    core_release_ring_edge = ring_edges;
  endtask

  // A capture or a LIST_CAPTURES read is accepted at ring edge R, and rst_n
  // falls offset ns after R for width ns. An access cut by the reset answers
  // status 1 and never acts later, so LIST_CAPTURES reads 0 afterwards in
  // every case, and a read answers status 1 or the count before the reset.
  task automatic master_access_reset(bit capture, real offset, real width);
    logic [1:0]  status;
    logic [31:0] data;
    int          tries;
    longint      decided;

    repeat (capture ? 2 : 1)
      reg_write(HOP_MASTER, REG_LIST_COMMAND, COMMAND_CAPTURE, STATUS_DONE, "capture before a core reset");
    reg_check(HOP_MASTER, REG_LIST_CAPTURES, capture ? 32'd2 : 32'd1, "LIST_CAPTURES before a core reset");

    core_release_time = -1.0;
    fork
      reg_op(capture, HOP_MASTER, capture ? REG_LIST_COMMAND : REG_LIST_CAPTURES,
             capture ? COMMAND_CAPTURE : 32'd0, 32'd0, 0, STATUS_DONE, 0, "master access met by a core reset", 0);
      begin
        wait (ring_outstanding);
        @(posedge ring_clk);
        #(offset);
        sb.core_state = CORE_RESET;
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
        sb.reset_models();
        sb.grants_from = core_cycle + 258;
        sb.core_state = CORE_ACTIVE;
        fork
          mark_core_release();
        join_none
      end
    join
    status = got_status;
    data = got_data;

    if (capture && status !== STATUS_DONE && status !== STATUS_ERROR)
      fail($sformatf("capture met by a core reset %0.1f ns after acceptance for %0.1f ns: status %0d",
                     offset, width, status));
    if (!capture && !(status === STATUS_ERROR || (status === STATUS_DONE && data === 32'd1)))
      fail($sformatf("LIST_CAPTURES read met by a core reset %0.1f ns after acceptance for %0.1f ns: status %0d, data %0d",
                     offset, width, status, data));

    // Polled from the release on; status 1 answers are timed against the
    // core's release, one ring edge after acceptance. Each poll is driven
    // after the protocol check of the cycle, which clears the outstanding
    // flag on the previous response.
    tries = 0;
    do begin
      #(1.5);
      reg_op(0, HOP_MASTER, REG_LIST_CAPTURES, 32'd0, 32'd0, 0, STATUS_DONE, 0, "LIST_CAPTURES after a core reset", 1);
      decided = ring_accept_edge + 1;
      if (got_status === STATUS_ERROR && core_release_time >= 0.0 && int'(decided - core_release_ring_edge) > late_error_cycles)
        late_error_cycles = int'(decided - core_release_ring_edge);
      tries++;
    end while (got_status === STATUS_ERROR && tries < 40);
    if (got_status !== STATUS_DONE || got_data !== 32'd0)
      fail($sformatf("%s met by a core reset %0.1f ns after acceptance for %0.1f ns (status %0d): LIST_CAPTURES then reads %0d with status %0d",
                     capture ? "capture" : "LIST_CAPTURES read", offset, width, status, got_data, got_status));
  endtask

  task automatic run_master_reset();
    real widths [3];
    power_up();
    first_access_after_power_up();
    bring_up_pll(32, 300);
    widths = '{0.5, 3.0 * core_period, 35.0 * core_period};
    for (int kind = 0; kind < 2; kind++)
      foreach (widths[w])
        for (real offset = 0.3; offset < 45.0; offset += 0.9)
          master_access_reset(kind == 0, offset, widths[w]);
    note($sformatf("master access answered status 1 at most %0d ring edges after the core left reset", late_error_cycles));
    wait_partitions_cleared();
    check_list_counters();
  endtask

  // ==========================================================================
  // Both resets close together with the core on the PLL
  // ==========================================================================

  // A change of clock source shows on pc_clk as a change of period class.
  // The core must be held in reset across the change, so the partition's
  // reset synchronizer sees its release no earlier than the first edge of
  // the new source, and fev_ready of a waiting port cannot rise before the
  // 258th edge of that source (two synchronizer edges and a 256-cycle clear).
  localparam int SOURCE_READY_EDGE = 258;
  localparam int SOURCE_PORT       = 5;

  bit  source_watch = 0;
  int  source_changes = 0;
  int  source_changes_before = 0;
  int  source_edges = 0;
  int  source_ready_edge = -1;
  real source_last_rise = -1.0;
  int  source_class = -1;

  always @(posedge pc_clk[0]) begin
    int edge_class;
    if (source_watch) begin
      if (source_changes > source_changes_before && source_ready_edge < 0 && fev_ready[SOURCE_PORT] === 1'b1) begin
        source_ready_edge = source_edges;
        if (source_edges < SOURCE_READY_EDGE)
          fail($sformatf("fev_ready[%0d] rose at edge %0d of the new core clock source, so the core ran across the source change",
                         SOURCE_PORT, source_edges));
      end
      if (source_last_rise >= 0.0) begin
        edge_class = ($realtime - source_last_rise > 3.0) ? 1 : 0;
        if (source_class >= 0 && edge_class != source_class) begin
          source_changes++;
          source_edges = 0;
          source_ready_edge = -1;
          note($sformatf("core clock source changed to %s", edge_class ? "ref_clk" : "the PLL"));
        end
        source_class = edge_class;
      end
      source_edges++;
      source_last_rise = $realtime;
    end
  end

  // Frames wait on the port from the fall of rst_n on
  function automatic void present_waiting_frames();
    for (int k = 0; k < 4; k++)
      sb.present_unreported(SOURCE_PORT, sb.frame_of(24'h5A_0000 + 24'(k), 24'h00_A5A5, 16'(k)));
  endfunction

  // One trial: rst_n_first gives rst_n low for 30 ns and ring_rst_n
  // asserted gap ns after its release, otherwise ring_rst_n low for 30 ns
  // and a pulse of rst_n gap ns after its release
  task automatic reset_pair(bit rst_n_first, real gap, real pulse);
    logic [1:0]  status;
    logic [31:0] control;
    int          changes;

    sb.core_state = CORE_UNKNOWN;
    clock_window = 1;
    source_class = -1;
    source_last_rise = -1.0;
    changes = source_changes;
    source_changes_before = source_changes;
    source_ready_edge = -1;
    source_watch = 1;
    @(posedge ring_clk);
    #(2.0);
    if (rst_n_first) begin
      rst_n = 1'b0;
      present_waiting_frames();
      #(30.0);
      rst_n = 1'b1;
      #(gap);
      ring_rst_n = 1'b0;
      #(pulse);
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      #(30.0);
      ring_rst_n = 1'b1;
      #(gap);
      rst_n = 1'b0;
      present_waiting_frames();
      #(pulse);
      rst_n = 1'b1;
    end

    // A clock switch clears on the reference clock in about 2.5 us
    core_wait(20);
    wait_partitions_cleared();
    core_wait(300);
    if (source_changes != changes && source_ready_edge < 0)
      fail($sformatf("fev_ready[%0d] never rose after the core clock source changed", SOURCE_PORT));
    source_watch = 0;
    reg_read(HOP_MASTER, REG_PLL_CTRL, control, status);
    note($sformatf("%s released, other reset %0.1f ns later: %0d source changes, fev_ready at edge %0d, PLL_CTRL %08h",
                   rst_n_first ? "rst_n" : "ring_rst_n", gap, source_changes - changes, source_ready_edge, control));
    sb.drivers[SOURCE_PORT].clear();
    core_period = (source_class == 1) ? ref_period : ref_period / 10.0;
    sb.reset_models();
    sb.grants_from = core_cycle;
    sb.core_state = CORE_ACTIVE;
    ring_wait(4);
    clock_window = 0;
    if (control !== 32'h0000_0A00) begin
      reg_write(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A03, STATUS_DONE, "PLL_CTRL back to reset");
      bring_up_pll(32, 300);
    end
  endtask

  task automatic run_reset_pair();
    real gaps [6];
    power_up();
    first_access_after_power_up();
    bring_up_pll(32, 300);
    gaps = '{1.0, 3.0, 5.0, 8.0, 12.0, 16.0};
    foreach (gaps[k])
      reset_pair(1, gaps[k], 30.0);
    reset_pair(0, 3.0, 2.0);
    reset_pair(0, 6.0, 2.0);
    reg_check(HOP_MASTER, REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL after the reset pairs");
  endtask

  // ==========================================================================
  // PLL_CTRL reset with the core on the PLL
  // ==========================================================================

  // Order 0 asserts both resets together for three ring cycles, order 1
  // asserts ring_rst_n for 30 ns gap ns after a 30 ns rst_n, and order 2
  // pulses rst_n for 2 ns gap ns after a 30 ns ring_rst_n
  task automatic pin_reset_trial(int order, real gap, int multiplier);
    int    judged;
    string what;
    what = $sformatf("order %0d, gap %0.1f ns, multiplier %0d", order, gap, multiplier);
    bring_up_pll_at(multiplier);
    reg_check(HOP_MASTER, REG_PLL_CTRL, {18'd0, 6'(multiplier), 8'h00}, "PLL_CTRL on the PLL");
    check_pins(1'b0, 1'b0, 6'(multiplier), {"on the PLL, ", what});
    judged = pin_changes;

    sb.core_state = CORE_UNKNOWN;
    clock_window = 1;
    @(posedge ring_clk);
    #(2.0);
    case (order)
      0: begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(3.0 * RING_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      1: begin
        rst_n = 1'b0;
        #(30.0);
        rst_n = 1'b1;
        #(gap);
        ring_rst_n = 1'b0;
        #(30.0);
        ring_rst_n = 1'b1;
      end
      default: begin
        ring_rst_n = 1'b0;
        #(30.0);
        ring_rst_n = 1'b1;
        #(gap);
        rst_n = 1'b0;
        #(2.0);
        rst_n = 1'b1;
      end
    endcase

    // Core restarts on ref_clk
    core_wait(20);
    wait_partitions_cleared();
    core_period = ref_period;
    sb.reset_models();
    sb.grants_from = core_cycle;
    sb.core_state = CORE_ACTIVE;
    ring_wait(4);
    clock_window = 0;

    reg_check(HOP_MASTER, REG_PLL_CTRL, RESET_PLL_CTRL, {"PLL_CTRL after the resets, ", what});
    check_pins(1'b1, 1'b1, 6'd10, {"after the resets, ", what});
    if (pin_changes == judged)
      fail({"no change of pd or mult seen at the PLL pins, ", what});
    note($sformatf("%s: %0d pin changes judged", what, pin_changes - judged));
  endtask

  task automatic run_pll_reset_pins();
    power_up();
    first_access_after_power_up();

    // Both resets together
    pin_reset_trial(0, 0.0, 10);
    pin_reset_trial(0, 0.0, 8);

    // ring_rst_n after rst_n. A gap of 4 ns is avoided because ring_rst_n
    // would then fall at the instant at which the host samples ring_req_ready.
    pin_reset_trial(1, 1.0, 8);
    pin_reset_trial(1, 5.0, 10);
    pin_reset_trial(1, 7.0, 8);

    // rst_n pulse after ring_rst_n
    pin_reset_trial(2, 3.0, 10);
    pin_reset_trial(2, 6.0, 8);

    core_wait(20);
    check_pins(1'b1, 1'b1, 6'd10, "end of run");
    note($sformatf("%0d changes of pd or mult judged in the run", pin_changes));
  endtask

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  real watchdog_ns = 400000.0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("pll=%d", use_pll))
      use_pll = (test_name == "rank_sum" || test_name == "long_interval") ? 0 : 1;
    case (test_name)
      "long_interval": watchdog_ns = 2500000.0;
      "rank_sum":      watchdog_ns = 1500000.0;
      default:         watchdog_ns = 400000.0;
    endcase
    core_period = ref_period;
    wait (models_ready);
    case (test_name)
      "workload":       run_workload();
      "burst8":         run_burst8();
      "four_ports":     run_four_ports();
      "rank_sum":       run_rank_sum();
      "long_interval":  run_long_interval();
      "pll_bringup":    run_pll_bringup();
      "ring_reset":     run_ring_reset();
      "core_reset":     run_core_reset();
      "merge_order":    run_merge_order();
      "master_reset":   run_master_reset();
      "reset_pair":     run_reset_pair();
      "pll_reset_pins": run_pll_reset_pins();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE event_to_rank_cycles %0d", sb.max_latency);
    finished = 1;
    if (sb.errors == 0) begin
      note($sformatf("%s done at core cycle %0d", test_name, core_cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", sb.errors);
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    $display("FIGURE event_to_rank_cycles %0d", sb.max_latency);
    $display("BENCH FAIL watchdog at %0.0f ns in %s", $realtime, test_name);
    $finish;
  end

endmodule
