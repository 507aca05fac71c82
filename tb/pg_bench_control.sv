// ============================================================================
// pg_bench_control.sv -- resets, register access and run steps
// ============================================================================

module pg_bench_control
  import sdd_port_group_ref_pkg::*;
  import pg_credit_pkg::*;
  import pg_report_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  output logic rst_n = 1'b0,
  output logic ring_rst_n = 1'b0,
  output logic cand_ready = 1'b1
);

  real quarter_ns = 0.235;

  function automatic void set_period(input real period_ns);
    quarter_ns = period_ns / 4.0;
  endfunction

  // ==========================================================================
  // Time
  // ==========================================================================

  // Run steps act a quarter period after the core edge, so that the
  // monitor at the edge and the driver at the falling edge see settled inputs
  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
    #1.0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    if (!sdd_port_group_tb.assertions_armed)
      fail("assertions still held off at the end of the power-up reset");
    ring_rst_n = 1'b1;
    cycles(8);
    rst_n = 1'b1;
    wait_clear();
  endtask

  // The SRAM clear takes 256 cycles after the reset synchronizer, and its
  // end reaches the ring side through a synchronizer of its own
  task automatic wait_clear();
    cycles(256 + 40);
    ring_cycles(4);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    #0.1;
    if (sdd_port_group_tb.fev_ready !== 4'd0 || sdd_port_group_tb.alarm !== 4'd0 ||
        sdd_port_group_tb.cand_valid !== 1'b0)
      fail($sformatf("rst_n asserted, but fev_ready %b, alarm %b, cand_valid %b did not fall at once",
                     sdd_port_group_tb.fev_ready, sdd_port_group_tb.alarm, sdd_port_group_tb.cand_valid));
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic bit writable(input logic [7:0] addr);
    return addr < 8'h12;
  endfunction

  function automatic bit mapped(input logic [7:0] addr);
    return addr <= ADDR_ID;
  endfunction

  function automatic logic [31:0] expected_reg(input logic [7:0] addr);
    int p;
    p = int'(addr[1:0]);
    if (addr < 8'h04)
      return {16'd0, monitors[p].bb_credit};
    if (addr < 8'h08)
      return monitors[p].alarm_threshold;
    if (addr < 8'h0C)
      return port_status(p);
    if (addr < 8'h10)
      return monitors[p].longest;
    case (addr)
      ADDR_TOTAL_THRESHOLD:    return total_threshold;
      ADDR_STEP_LOG2:          return {27'd0, step_log2};
      ADDR_EVENTS_ACCEPTED:    return events_accepted;
      ADDR_EVICTIONS:          return evictions;
      ADDR_DROPPED_CHARGES:    return dropped_charges;
      ADDR_DROPPED_CANDIDATES: return sdd_port_group_tb.u_mon.dropped_candidates;
      ADDR_QUEUE_ERRORS:       return queue_errors;
      ADDR_ID:                 return PARTITION_ID;
      default:                 return 32'd0;
    endcase
  endfunction

  // The model takes a write once it has been answered. The runs write a
  // port's credit registers only while that port is quiet, and a nonzero
  // BB_CREDIT only outside an interval, because the edge at which the write
  // lands is not known.
  function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
    int p;
    p = int'(addr[1:0]);
    if (addr < 8'h04) begin
      if (in_interval(p) && data[15:0] != 16'd0)
        fail($sformatf("bench setup: BB_CREDIT[%0d] written inside an interval", p));
      write_bb_credit(p, data);
    end else if (addr < 8'h08) begin
      monitors[p].alarm_threshold = data;
    end else if (addr < 8'h0C) begin
      write_port_status(p, data);
    end else if (addr < 8'h10) begin
      monitors[p].longest = '0;
      monitors[p].longest_unknown = 0;
    end else if (addr == ADDR_TOTAL_THRESHOLD) begin
      total_threshold = data;
    end else if (addr == ADDR_STEP_LOG2) begin
      step_log2 = data[4:0];
    end
  endfunction

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    sdd_port_group_tb.u_ring.write(addr, data, writable(addr) ? STATUS_DONE : STATUS_NO_REG);
    if (writable(addr))
      model_write(addr, data);
  endtask

  task automatic check_reg(input logic [7:0] addr);
    logic [31:0] data;
    sdd_port_group_tb.u_ring.read(addr, data, mapped(addr) ? STATUS_DONE : STATUS_NO_REG);
    if (mapped(addr) && !(addr >= ADDR_LONGEST_INTERVAL && addr < 8'h10 && monitors[addr[1:0]].longest_unknown))
      check32($sformatf("register 0x%02h", addr), data, expected_reg(addr));
  endtask

  task automatic check_all_regs();
    for (int a = 0; a <= ADDR_ID; a++)
      check_reg(8'(a));
  endtask

  // ==========================================================================
  // Ports
  // ==========================================================================

  // A BB_CREDIT write always comes with a link reset of the port
  task automatic open_port(input int p, input int bb);
    sdd_port_group_tb.u_port.link_reset(p, bb);
    write_reg(ADDR_BB_CREDIT + 8'(p), 32'(bb));
  endtask

  // Every frame accepted and every candidate delivered
  task automatic drain();
    int guard;
    cand_ready = 1'b1;
    sdd_port_group_tb.u_port.wait_done();
    guard = 0;
    while (!sdd_port_group_tb.u_mon.quiet() && guard < 1000) begin
      cycles(1);
      guard++;
    end
    cycles(4);
    sdd_port_group_tb.u_mon.candidates_drained();
  endtask

endmodule
