// ============================================================================
// ranked_list.sv -- ranked list of the worst initiators
// ============================================================================

module ranked_list #(
  parameter int RANK_DEPTH = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Candidate from the merge selection register
  input  logic        cand_valid,
  input  logic [23:0] cand_sid,
  input  logic [31:0] cand_units,
  input  logic [2:0]  cand_part,
  input  logic [1:0]  cand_port,
  output logic        cand_take,

  // Update trace
  output logic        upd_valid,
  output logic [23:0] upd_sid,
  output logic [4:0]  upd_rank,

  // Register access from the ring master
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [1:0]  access_command,
  input  logic [4:0]  access_index,
  input  logic [7:0]  access_address,
  output logic        access_done,
  output logic [31:0] access_data
);

  localparam int DEPTH = RANK_DEPTH;

  // ==========================================================================
  // State
  // ==========================================================================

  // Entries, worst first
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][23:0] entry_sid;
  logic [DEPTH-1:0][31:0] entry_total;
  logic [DEPTH-1:0][2:0]  entry_part;
  logic [DEPTH-1:0][1:0]  entry_port;

  // Snapshot for the host
  logic [DEPTH-1:0]       shadow_valid;
  logic [DEPTH-1:0][23:0] shadow_sid;
  logic [DEPTH-1:0][31:0] shadow_total;
  logic [DEPTH-1:0][2:0]  shadow_part;
  logic [DEPTH-1:0][1:0]  shadow_port;

  // Match stage registers
  logic             match_valid;
  logic             match_found;
  logic             match_fits;
  logic             match_change;
  logic [DEPTH-1:0] match_moved;
  logic [DEPTH-1:0] match_span;
  logic [23:0]      match_sid;
  logic [31:0]      match_units;
  logic [2:0]       match_part;
  logic [1:0]       match_port;

  // Commands
  logic             command_go;
  logic             capture_now;
  logic             clear_now;
  logic             clear_hold;

  // Counters
  logic             dropped;
  logic [31:0]      drop_count;
  logic [31:0]      update_count;
  logic [31:0]      capture_count;

  // ==========================================================================
  // Cycle 1: match and compare
  // ==========================================================================

  // A candidate is taken only when the previous one is not in its second
  // cycle, so every match sees the list after the previous write. A pending
  // clear holds the take off for the cycle in which it acts.
  assign cand_take = cand_valid & ~match_valid & ~clear_hold;

  // S_ID match and total compare against every entry
  logic [DEPTH-1:0] sid_match;
  logic [DEPTH-1:0] passes;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign sid_match[i] = entry_valid[i] & (entry_sid[i] == cand_sid);
    assign passes[i]    = ~entry_valid[i] | (cand_units > entry_total[i]);
  end

  // Insert position and matching entry. The list is sorted, so passes is 0
  // above the insert position and 1 from it on.
  logic [DEPTH-1:0] at_or_below;
  logic             found;
  logic             grow;

  for (genvar i = 0; i < DEPTH; i++) begin : g_below
    assign at_or_below[i] = |sid_match[i:0];
  end

  assign found = |sid_match;
  assign grow  = |(sid_match & passes);

  // Entries written, from the insert position to the match or the end
  logic [DEPTH-1:0] moved;
  logic [DEPTH-1:0] span;

  assign moved   = passes | at_or_below;
  assign span[0] = moved[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_span
    assign span[i] = moved[i] & ~at_or_below[i-1];
  end

  // Match stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_span  <= '0;
    end else begin
      match_valid <= cand_take;
      match_span  <= span & {DEPTH{cand_take}};
    end
  end

  // The data registers load in every cycle, and only match_valid qualifies
  // them, which keeps cand_take off their enables.
  always_ff @(posedge clk) begin
    match_found  <= found;
    match_fits   <= passes[DEPTH-1];
    match_change <= ~found | grow;
    match_moved  <= moved;
    match_sid    <= cand_sid;
    match_units  <= cand_units;
    match_part   <= cand_part;
    match_port   <= cand_port;
  end

  // ==========================================================================
  // Cycle 2: shift and write
  // ==========================================================================

  // A match that raises nothing writes no entry. That decision is an OR
  // over every entry, so it has a register of its own and joins the span
  // bits only here.
  logic [DEPTH-1:0] entry_write;

  assign entry_write = match_span & {DEPTH{match_change}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        shift;
    logic        above_valid;
    logic [23:0] above_sid;
    logic [31:0] above_total;
    logic [2:0]  above_part;
    logic [1:0]  above_port;

    if (i == 0) begin : g_top
      assign shift       = 1'b0;
      assign above_valid = 1'b0;
      assign above_sid   = '0;
      assign above_total = '0;
      assign above_part  = '0;
      assign above_port  = '0;
    end else begin : g_lower
      assign shift       = match_moved[i-1];
      assign above_valid = entry_valid[i-1];
      assign above_sid   = entry_sid[i-1];
      assign above_total = entry_total[i-1];
      assign above_part  = entry_part[i-1];
      assign above_port  = entry_port[i-1];
    end

    // A clear never meets a write, because it acts only in a cycle without
    // a candidate in its second cycle.
    always_ff @(posedge clk) begin
      if (!rst_n || clear_now) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= shift ? above_valid : 1'b1;
      end
    end

    // The write enable gates the clock of the entry's fields
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [23:0] sid;
    logic [31:0] total;
    logic [2:0]  part;
    logic [1:0]  port;

    always_ff @(posedge entry_clk) begin
      sid   <= shift ? above_sid : match_sid;
      total <= shift ? above_total : match_units;
      part  <= shift ? above_part : match_part;
      port  <= shift ? above_port : match_port;
    end

    assign entry_sid[i]   = sid;
    assign entry_total[i] = total;
    assign entry_part[i]  = part;
    assign entry_port[i]  = port;
  end

  // ==========================================================================
  // Update trace and counters
  // ==========================================================================

  // Rank of the first moved entry
  logic             drop;
  logic             written;
  logic [DEPTH-1:0] moved_first;
  logic [4:0]       write_rank;

  assign drop        = match_valid & ~match_found & ~match_fits;
  assign written     = match_valid & (match_found | match_fits);
  assign moved_first = match_moved & ~{match_moved[DEPTH-2:0], 1'b0};

  for (genvar b = 0; b < 5; b++) begin : g_rank_bit
    logic [DEPTH-1:0] column;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign column[i] = moved_first[i] & ((i >> b) % 2 == 1);
    end

    assign write_rank[b] = |column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_sid   <= '0;
      upd_rank  <= '0;
    end else begin
      upd_valid <= written;
      upd_sid   <= match_sid;
      upd_rank  <= write_rank;
    end
  end

  // List counters, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped      <= 1'b0;
      drop_count   <= '0;
      update_count <= '0;
    end else begin
      dropped <= drop;
      if (dropped && drop_count != 32'hFFFF_FFFF) begin
        drop_count <= drop_count + 32'd1;
      end
      if (upd_valid) begin
        update_count <= update_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_COMMAND,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic          request_valid;
  logic          request_write;
  logic [1:0]    request_command;
  logic [4:0]    request_index;
  logic [7:0]    request_address;
  logic          command_capture;
  logic          command_clear;

  // The request is registered here because the ring master sits at the far
  // end of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= access_write;
    request_command <= access_command;
    request_index   <= access_index;
    request_address <= access_address;
  end

  // A command acts at the end of a cycle without a list write, and only
  // while the master still holds the request, so a request withdrawn by a
  // ring reset leaves the list as it was.
  assign command_go  = (access_state == ACCESS_COMMAND) & request_valid & ~match_valid;
  assign capture_now = command_go & command_capture;
  assign clear_now   = command_go & command_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state    <= ACCESS_IDLE;
      access_done     <= 1'b0;
      command_capture <= 1'b0;
      command_clear   <= 1'b0;
      clear_hold      <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (request_valid && request_write) begin
            access_state    <= ACCESS_COMMAND;
            command_capture <= request_command[0];
            command_clear   <= request_command[1];
            clear_hold      <= request_command[1];
          end else if (request_valid) begin
            access_state <= ACCESS_DONE;
            access_done  <= 1'b1;
          end
        end
        ACCESS_COMMAND: begin
          if (command_go || !request_valid) begin
            access_state <= ACCESS_DONE;
            access_done  <= command_go;
            clear_hold   <= 1'b0;
          end
        end
        default: begin
          if (!request_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else if (capture_now) begin
      shadow_valid <= entry_valid;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_shadow
    logic shadow_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_now),
      .test_enable (test_mode),
      .gated_clk   (shadow_clk)
    );

    logic [23:0] sid;
    logic [31:0] total;
    logic [2:0]  part;
    logic [1:0]  port;

    always_ff @(posedge shadow_clk) begin
      sid   <= entry_sid[i];
      total <= entry_total[i];
      part  <= entry_part[i];
      port  <= entry_port[i];
    end

    assign shadow_sid[i]   = sid;
    assign shadow_total[i] = total;
    assign shadow_part[i]  = part;
    assign shadow_port[i]  = port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else if (capture_now) begin
      capture_count <= capture_count + 32'd1;
    end
  end

  // Selected snapshot entry, all zero beyond the depth or when invalid
  logic        selected_valid;
  logic [23:0] selected_sid;
  logic [31:0] selected_total;
  logic [2:0]  selected_part;
  logic [1:0]  selected_port;

  always_comb begin
    selected_valid = 1'b0;
    selected_sid   = '0;
    selected_total = '0;
    selected_part  = '0;
    selected_port  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (request_index == 5'(i) && shadow_valid[i]) begin
        selected_valid = 1'b1;
        selected_sid   = shadow_sid[i];
        selected_total = shadow_total[i];
        selected_part  = shadow_part[i];
        selected_port  = shadow_port[i];
      end
    end
  end

  // Field select
  logic [31:0] read_field;

  always_comb begin
    case (request_address)
      8'h10:   read_field = {selected_valid, 7'd0, selected_sid};
      8'h11:   read_field = selected_total;
      8'h12:   read_field = {26'd0, selected_port, 1'b0, selected_part};
      8'h13:   read_field = capture_count;
      8'h20:   read_field = drop_count;
      8'h21:   read_field = update_count;
      default: read_field = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_data <= '0;
    end else if (access_state == ACCESS_IDLE && request_valid) begin
      access_data <= request_write ? 32'd0 : read_field;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar i = 1; i < DEPTH; i++) begin : g_sorted_check
    always @(posedge clk) begin
      if (rst_n && entry_valid[i]) begin
        assert (entry_valid[i-1] && entry_total[i-1] >= entry_total[i]);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_unique_check
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_other
      always @(posedge clk) begin
        if (rst_n && entry_valid[i] && entry_valid[j]) begin
          assert (entry_sid[i] != entry_sid[j]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ((sid_match & (sid_match - 1'b1)) == '0);
      assert ((~passes & (~passes + 1'b1)) == '0);
      assert (!match_valid || !clear_now);
      assert (!match_valid || (~match_moved & (~match_moved + 1'b1)) == '0);
    end
  end

endmodule
