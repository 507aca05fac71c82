// ============================================================================
// candidate_merge.sv -- oldest-first merge of the partition candidates
// ============================================================================

module candidate_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Partition candidate streams, 64 bits each
  input  logic [7:0]   cand_valid,
  input  logic [511:0] cand_data,
  output logic [7:0]   cand_ready,

  // Selection register towards the ranked list
  output logic         select_valid,
  output logic [23:0]  select_sid,
  output logic [31:0]  select_units,
  output logic [2:0]   select_part,
  output logic [1:0]   select_port,
  input  logic         select_take,

  // Candidates received, wrapping
  output logic [31:0]  received
);

  localparam int ORDER_DEPTH = 16;

  // ==========================================================================
  // Column inputs
  // ==========================================================================

  logic [7:0]       loaded;
  logic [7:0]       head_valid;
  logic [7:0][23:0] head_sid;
  logic [7:0][31:0] head_units;
  logic [7:0][1:0]  head_port;
  logic [7:0]       pop;

  for (genvar i = 0; i < 8; i++) begin : g_stream
    candidate_input u_input (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .cand_valid (cand_valid[i]),
      .cand_data  (cand_data[64*i +: 64]),
      .cand_ready (cand_ready[i]),
      .loaded     (loaded[i]),
      .head_valid (head_valid[i]),
      .head_sid   (head_sid[i]),
      .head_units (head_units[i]),
      .head_port  (head_port[i]),
      .pop        (pop[i])
    );
  end

  // ==========================================================================
  // Arrival order
  // ==========================================================================

  // Each entry of the order queue holds the streams whose candidates entered
  // their input at one edge, oldest entry first. A column reports its loads
  // one edge late, so the loads of the last edge are still outside the queue
  // and are younger than all of it. Entries at and above the count are zero.
  logic [ORDER_DEPTH-1:0][7:0] order;
  logic [4:0]                  order_count;
  logic                        order_any;

  assign order_any = |order[0];

  // Lowest stream of a set of arrivals
  function automatic logic [7:0] lowest(logic [7:0] arrivals);
    logic [7:0] found;
    for (int i = 0; i < 8; i++) begin
      found[i] = arrivals[i] & ~|(arrivals & ((8'd1 << i) - 8'd1));
    end
    return found;
  endfunction

  logic       select_load;
  logic [7:0] head_first;
  logic [7:0] fresh_first;
  logic [7:0] first;
  logic [7:0] grant;

  assign select_load = ~select_valid | select_take;
  assign head_first  = lowest(order[0]);
  assign fresh_first = lowest(loaded);
  assign first       = order_any ? head_first : fresh_first;

  // A stream popped at the last edge still shows its old head, so it waits
  // for one cycle. The list takes a candidate every second cycle, so that
  // cycle never delays it.
  assign grant = first & ~pop & {8{select_load}};

  // Queue update
  logic [7:0]                  head_grant;
  logic [7:0]                  head_left;
  logic                        advance;
  logic [7:0]                  fresh;
  logic [4:0]                  count_base;
  logic [ORDER_DEPTH-1:0][7:0] order_next;

  assign head_grant = head_first & ~pop & {8{select_load}};
  assign head_left  = order[0] & ~head_grant;
  assign advance    = order_any & ~|head_left;
  assign fresh      = order_any ? loaded : loaded & ~grant;
  assign count_base = order_count - {4'd0, advance};

  always_comb begin
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      if (5'(k) == count_base) begin
        order_next[k] = fresh;
      end else if (advance) begin
        order_next[k] = (k < ORDER_DEPTH - 1) ? order[(k + 1) % ORDER_DEPTH] : 8'd0;
      end else if (k == 0) begin
        order_next[k] = head_left;
      end else begin
        order_next[k] = order[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      order       <= order_next;
      order_count <= count_base + {4'd0, |fresh};
    end
  end

  // ==========================================================================
  // East pre-merge (u_pg2, u_pg3, u_pg6, u_pg7)
  // ==========================================================================

  logic [23:0] east_sid;
  logic [31:0] east_units;
  logic [1:0]  east_port;

  candidate_premerge u_premerge (
    .oldest_any (order_any),
    .oldest     ({order[0][7:6], order[0][3:2]}),
    .loaded     ({loaded[7:6], loaded[3:2]}),
    .head_sid   ({head_sid[7], head_sid[6], head_sid[3], head_sid[2]}),
    .head_units ({head_units[7], head_units[6], head_units[3], head_units[2]}),
    .head_port  ({head_port[7], head_port[6], head_port[3], head_port[2]}),
    .east_sid   (east_sid),
    .east_units (east_units),
    .east_port  (east_port)
  );

  // ==========================================================================
  // Final merge
  // ==========================================================================

  logic        east_first;
  logic [23:0] chosen_sid;
  logic [31:0] chosen_units;
  logic [1:0]  chosen_port;
  logic [2:0]  chosen_part;

  assign east_first = first[2] | first[3] | first[6] | first[7];

  always_comb begin
    chosen_sid   = east_sid & {24{east_first}};
    chosen_units = east_units & {32{east_first}};
    chosen_port  = east_port & {2{east_first}};
    for (int w = 0; w < 8; w++) begin
      if (w % 4 < 2) begin
        chosen_sid   = chosen_sid | (head_sid[w] & {24{first[w]}});
        chosen_units = chosen_units | (head_units[w] & {32{first[w]}});
        chosen_port  = chosen_port | (head_port[w] & {2{first[w]}});
      end
    end
  end

  assign chosen_part[0] = first[1] | first[3] | first[5] | first[7];
  assign chosen_part[1] = first[2] | first[3] | first[6] | first[7];
  assign chosen_part[2] = first[4] | first[5] | first[6] | first[7];

  // Selection register and the pops, applied at the columns one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      pop          <= '0;
    end else begin
      pop <= grant;
      if (select_load) begin
        select_valid <= |grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_sid   <= chosen_sid;
      select_units <= chosen_units;
      select_port  <= chosen_port;
      select_part  <= chosen_part;
    end
  end

  // ==========================================================================
  // Received count
  // ==========================================================================

  // The loads reach the count two edges after their own edge
  logic [3:0] load_sum;
  logic [3:0] load_count;

  always_comb begin
    load_sum = '0;
    for (int i = 0; i < 8; i++) begin
      load_sum = load_sum + {3'b000, loaded[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
      received   <= '0;
    end else begin
      load_count <= load_sum;
      received   <= received + {28'd0, load_count};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & ~head_valid) == 8'd0);
      assert ((grant & (grant - 8'd1)) == 8'd0);
      assert (order_count <= 5'(ORDER_DEPTH));
      assert (order_count != 5'(ORDER_DEPTH) || advance || fresh == 8'd0);
    end
  end

  for (genvar k = 0; k < ORDER_DEPTH; k++) begin : g_order_check
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((order[k] != 8'd0) == (5'(k) < order_count));
      end
    end
  end

endmodule
