// ============================================================================
// sdd_strip.sv -- slow-drain detector strip, spine top level
// ============================================================================

module sdd_strip #(
  parameter int RANK_DEPTH = 17
) (
  // Clocks and resets
  input  logic          ref_clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  // Port controllers, ports 0-15 north and 16-31 south
  input  logic [31:0]   fev_valid,
  input  logic [2303:0] fev_data,
  output logic [31:0]   fev_ready,
  input  logic [31:0]   crd_valid,
  input  logic [127:0]  crd_data,
  output logic [31:0]   alarm,
  output logic [7:0]    pc_clk,

  // Host access to the register ring
  input  logic          ring_req_valid,
  output logic          ring_req_ready,
  input  logic          ring_req_write,
  input  logic [3:0]    ring_req_hop,
  input  logic [7:0]    ring_req_addr,
  input  logic [31:0]   ring_req_wdata,
  output logic          ring_rsp_valid,
  output logic [1:0]    ring_rsp_status,
  output logic [31:0]   ring_rsp_rdata,

  // Ranked-list update trace
  output logic          list_upd_valid,
  output logic [23:0]   list_upd_sid,
  output logic [4:0]    list_upd_rank,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk;
  logic       core_rst_n;
  logic       ring_sync_rst_n;
  logic       reset_pin_ring_n;
  logic       partition_rst_n;
  logic       lock_ring;
  logic       pll_bypass;
  logic       pll_power_down;
  logic [5:0] pll_mult;
  logic       switch_reset;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .pll_bypass       (pll_bypass),
    .pll_power_down   (pll_power_down),
    .pll_mult         (pll_mult),
    .switch_reset     (switch_reset),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .ring_sync_rst_n  (ring_sync_rst_n),
    .reset_pin_ring_n (reset_pin_ring_n),
    .partition_rst_n  (partition_rst_n),
    .lock_ring        (lock_ring)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Ring links and the ring scan chain follow the ring order u_pg0, 1, 2, 3,
  // 7, 6, 5, 4. Link k enters ring position k, link 8 returns to the master.
  logic [7:0]       cand_valid;
  logic [511:0]     cand_data;
  logic [7:0]       cand_ready;
  logic [8:0]       ring_valid;
  logic [8:0][7:0]  ring_data;
  logic [8:0]       ring_scan;

  assign ring_scan[0] = scan_in[9];
  assign scan_out[9]  = ring_scan[8];

  sdd_port_group u_pg0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[0 +: 4]),
    .fev_data       (fev_data[0 +: 288]),
    .fev_ready      (fev_ready[0 +: 4]),
    .crd_valid      (crd_valid[0 +: 4]),
    .crd_data       (crd_data[0 +: 16]),
    .alarm          (alarm[0 +: 4]),
    .pc_clk         (pc_clk[0]),
    .cand_valid     (cand_valid[0]),
    .cand_data      (cand_data[0 +: 64]),
    .cand_ready     (cand_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[0], scan_in[0]}),
    .scan_out       ({ring_scan[1], scan_out[0]})
  );

  sdd_port_group u_pg1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[4 +: 4]),
    .fev_data       (fev_data[288 +: 288]),
    .fev_ready      (fev_ready[4 +: 4]),
    .crd_valid      (crd_valid[4 +: 4]),
    .crd_data       (crd_data[16 +: 16]),
    .alarm          (alarm[4 +: 4]),
    .pc_clk         (pc_clk[1]),
    .cand_valid     (cand_valid[1]),
    .cand_data      (cand_data[64 +: 64]),
    .cand_ready     (cand_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[1], scan_in[1]}),
    .scan_out       ({ring_scan[2], scan_out[1]})
  );

  sdd_port_group u_pg2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[8 +: 4]),
    .fev_data       (fev_data[576 +: 288]),
    .fev_ready      (fev_ready[8 +: 4]),
    .crd_valid      (crd_valid[8 +: 4]),
    .crd_data       (crd_data[32 +: 16]),
    .alarm          (alarm[8 +: 4]),
    .pc_clk         (pc_clk[2]),
    .cand_valid     (cand_valid[2]),
    .cand_data      (cand_data[128 +: 64]),
    .cand_ready     (cand_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[2], scan_in[2]}),
    .scan_out       ({ring_scan[3], scan_out[2]})
  );

  sdd_port_group u_pg3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[12 +: 4]),
    .fev_data       (fev_data[864 +: 288]),
    .fev_ready      (fev_ready[12 +: 4]),
    .crd_valid      (crd_valid[12 +: 4]),
    .crd_data       (crd_data[48 +: 16]),
    .alarm          (alarm[12 +: 4]),
    .pc_clk         (pc_clk[3]),
    .cand_valid     (cand_valid[3]),
    .cand_data      (cand_data[192 +: 64]),
    .cand_ready     (cand_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[3], scan_in[3]}),
    .scan_out       ({ring_scan[4], scan_out[3]})
  );

  sdd_port_group u_pg4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[16 +: 4]),
    .fev_data       (fev_data[1152 +: 288]),
    .fev_ready      (fev_ready[16 +: 4]),
    .crd_valid      (crd_valid[16 +: 4]),
    .crd_data       (crd_data[64 +: 16]),
    .alarm          (alarm[16 +: 4]),
    .pc_clk         (pc_clk[4]),
    .cand_valid     (cand_valid[4]),
    .cand_data      (cand_data[256 +: 64]),
    .cand_ready     (cand_ready[4]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[7], scan_in[4]}),
    .scan_out       ({ring_scan[8], scan_out[4]})
  );

  sdd_port_group u_pg5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[20 +: 4]),
    .fev_data       (fev_data[1440 +: 288]),
    .fev_ready      (fev_ready[20 +: 4]),
    .crd_valid      (crd_valid[20 +: 4]),
    .crd_data       (crd_data[80 +: 16]),
    .alarm          (alarm[20 +: 4]),
    .pc_clk         (pc_clk[5]),
    .cand_valid     (cand_valid[5]),
    .cand_data      (cand_data[320 +: 64]),
    .cand_ready     (cand_ready[5]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[6], scan_in[5]}),
    .scan_out       ({ring_scan[7], scan_out[5]})
  );

  sdd_port_group u_pg6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[24 +: 4]),
    .fev_data       (fev_data[1728 +: 288]),
    .fev_ready      (fev_ready[24 +: 4]),
    .crd_valid      (crd_valid[24 +: 4]),
    .crd_data       (crd_data[96 +: 16]),
    .alarm          (alarm[24 +: 4]),
    .pc_clk         (pc_clk[6]),
    .cand_valid     (cand_valid[6]),
    .cand_data      (cand_data[384 +: 64]),
    .cand_ready     (cand_ready[6]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[5], scan_in[6]}),
    .scan_out       ({ring_scan[6], scan_out[6]})
  );

  sdd_port_group u_pg7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (partition_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fev_valid      (fev_valid[28 +: 4]),
    .fev_data       (fev_data[2016 +: 288]),
    .fev_ready      (fev_ready[28 +: 4]),
    .crd_valid      (crd_valid[28 +: 4]),
    .crd_data       (crd_data[112 +: 16]),
    .alarm          (alarm[28 +: 4]),
    .pc_clk         (pc_clk[7]),
    .cand_valid     (cand_valid[7]),
    .cand_data      (cand_data[448 +: 64]),
    .cand_ready     (cand_ready[7]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan[4], scan_in[7]}),
    .scan_out       ({ring_scan[5], scan_out[7]})
  );

  // ==========================================================================
  // Candidate merge and ranked list
  // ==========================================================================

  logic        select_valid;
  logic [23:0] select_sid;
  logic [31:0] select_units;
  logic [2:0]  select_part;
  logic [1:0]  select_port;
  logic        select_take;
  logic [31:0] cand_total;

  candidate_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .cand_valid   (cand_valid),
    .cand_data    (cand_data),
    .cand_ready   (cand_ready),
    .select_valid (select_valid),
    .select_sid   (select_sid),
    .select_units (select_units),
    .select_part  (select_part),
    .select_port  (select_port),
    .select_take  (select_take),
    .received     (cand_total)
  );

  logic        access_valid;
  logic        access_write;
  logic [1:0]  access_command;
  logic [4:0]  access_index;
  logic [7:0]  access_address;
  logic        access_done;
  logic [31:0] access_data;

  ranked_list #(
    .RANK_DEPTH (RANK_DEPTH)
  ) u_list (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cand_valid     (select_valid),
    .cand_sid       (select_sid),
    .cand_units     (select_units),
    .cand_part      (select_part),
    .cand_port      (select_port),
    .cand_take      (select_take),
    .upd_valid      (list_upd_valid),
    .upd_sid        (list_upd_sid),
    .upd_rank       (list_upd_rank),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_command (access_command),
    .access_index   (access_index),
    .access_address (access_address),
    .access_done    (access_done),
    .access_data    (access_data)
  );

  // ==========================================================================
  // Ring master
  // ==========================================================================

  ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .reset_pin_ring_n (reset_pin_ring_n),
    .req_valid        (ring_req_valid),
    .req_ready        (ring_req_ready),
    .req_write        (ring_req_write),
    .req_hop          (ring_req_hop),
    .req_addr         (ring_req_addr),
    .req_wdata        (ring_req_wdata),
    .rsp_valid        (ring_rsp_valid),
    .rsp_status       (ring_rsp_status),
    .rsp_rdata        (ring_rsp_rdata),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_data    (ring_data[0]),
    .ring_in_valid    (ring_valid[8]),
    .ring_in_data     (ring_data[8]),
    .pll_bypass       (pll_bypass),
    .pll_power_down   (pll_power_down),
    .pll_mult         (pll_mult),
    .switch_reset     (switch_reset),
    .lock_ring        (lock_ring),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_command   (access_command),
    .access_index     (access_index),
    .access_address   (access_address),
    .access_done      (access_done),
    .access_data      (access_data),
    .cand_total       (cand_total)
  );

  // ==========================================================================
  // Spine scan chain
  // ==========================================================================

  // The spine core chain is stitched after synthesis
  assign scan_out[8] = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic spine_scan_in;
  assign spine_scan_in = scan_in[8];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
