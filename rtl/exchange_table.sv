// ============================================================================
// exchange_table.sv -- four-way exchange table with bypass
// ============================================================================

module exchange_table
  import sdd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // Ingress
  input  logic                                 taken_valid,
  input  logic [PORT_BITS-1:0]                 taken_port,

  // Hash stage
  input  logic                                 s1_valid,
  input  logic [PORT_BITS-1:0]                 s1_port,
  input  logic [KEY_BITS-1:0]                  s1_key,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]      s1_way_index,

  // Charge queue heads, 0 when empty
  input  logic [PORTS-1:0][CHARGE_BITS-1:0]    port_charge,
  input  logic [PORTS-1:0]                     port_charge_nonzero,
  output logic [PORTS-1:0]                     charge_pop,
  output logic                                 s1_charge_nonzero,

  // Read stage, shared with the totals
  output logic [PORT_BITS-1:0]                 s2_port,
  output logic [SID_BITS-1:0]                  s2_sid,
  output logic [CHARGE_BITS-1:0]               s2_charge,

  // SRAM clear after reset
  output logic                                 clearing,
  output logic [INDEX_BITS-1:0]                clear_index,

  output logic                                 eviction
);

  // ==========================================================================
  // Clear and cycle counter
  // ==========================================================================

  logic [STAMP_BITS-1:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      clearing    <= (clear_index != '1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  // ==========================================================================
  // Stage 1: charge pop
  // ==========================================================================

  // The pop at the hash edge sees the queue as it was before the edge, so
  // credit events sampled with the acceptance are pushed after it
  logic [CHARGE_BITS-1:0] s1_charge;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      charge_pop[p] = taken_valid && (taken_port == PORT_BITS'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (taken_valid) begin
      s1_charge         <= port_charge[taken_port];
      s1_charge_nonzero <= port_charge_nonzero[taken_port];
    end
  end

  // ==========================================================================
  // Stage 2: SRAM read edge
  // ==========================================================================

  logic                                s2_valid;
  logic [KEY_BITS-1:0]                 s2_key;
  logic [WAYS-1:0][INDEX_BITS-1:0]     s2_way_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_port      <= s1_port;
      s2_key       <= s1_key;
      s2_way_index <= s1_way_index;
      s2_charge    <= s1_charge;
    end
  end

  assign s2_sid = s2_key[KEY_BITS-1 -: SID_BITS];

  // ==========================================================================
  // Way SRAMs
  // ==========================================================================

  logic [WAYS-1:0]                     s4_write;
  logic [WAYS-1:0][INDEX_BITS-1:0]     s4_way_index;
  logic [ROW_BITS-1:0]                 s4_row;
  logic [WAYS-1:0][ROW_BITS-1:0]       read_row;
  logic [WAYS-1:0]                     chip_enable;
  logic [WAYS-1:0]                     write_enable;
  logic [WAYS-1:0][INDEX_BITS-1:0]     address;
  logic [ROW_BITS-1:0]                 write_row;

  assign write_row = clearing ? '0 : s4_row;

  // Reads in the first cycle of a slot, writes in the second, every row while clearing
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign chip_enable[w]  = clearing || s1_valid || s4_write[w];
    assign write_enable[w] = clearing || s4_write[w];

    always_comb begin
      if (clearing) begin
        address[w] = clear_index;
      end else if (s4_write[w]) begin
        address[w] = s4_way_index[w];
      end else begin
        address[w] = s1_way_index[w];
      end
    end

    sram_256x128 u_sram (
      .clk          (clk),
      .test_enable  (test_mode),
      .chip_enable  (chip_enable[w]),
      .write_enable (write_enable[w]),
      .address      (address[w]),
      .write_data   (write_row),
      .read_data    (read_row[w])
    );
  end

  // ==========================================================================
  // Stage 3: rows registered, bypass from the previous event
  // ==========================================================================

  logic                                s3_valid;
  logic [KEY_BITS-1:0]                 s3_key;
  logic [CHARGE_BITS-1:0]              s3_charge;
  logic [WAYS-1:0][INDEX_BITS-1:0]     s3_way_index;
  logic [WAYS-1:0][ROW_BITS-1:0]       s3_row;
  logic [WAYS-1:0]                     bypass;
  logic                                s3_clk;

  // The previous event writes one edge after this event's read, so its new row is taken here
  for (genvar w = 0; w < WAYS; w++) begin : g_bypass
    assign bypass[w] = s4_write[w] && (s4_way_index[w] == s2_way_index[w]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_key       <= s2_key;
    s3_charge    <= s2_charge;
    s3_way_index <= s2_way_index;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_row
    always_ff @(posedge s3_clk) begin
      s3_row[w] <= bypass[w] ? s4_row : read_row[w];
    end
  end

  // ==========================================================================
  // Stage 4: tag compare, victim select, new row
  // ==========================================================================

  logic [WAYS-1:0]                     row_valid;
  logic [WAYS-1:0]                     hit;
  logic [WAYS-1:0]                     hit_first;
  logic [WAYS-1:0]                     invalid_first;
  logic [WAYS-1:0]                     least;
  logic [WAYS-1:0]                     victim;
  logic [WAYS-1:0]                     target;
  logic [WAYS-1:0][STARVE_BITS-1:0]    starvation;
  logic [WAYS-1:0][STARVE_BITS-1:0]    starvation_added;
  logic [WAYS-1:0][FRAMES_BITS-1:0]    frames_added;
  logic [WAYS-2:0][WAYS-1:0]           not_above;
  logic                                any_hit;
  logic                                any_invalid;
  logic [STARVE_BITS-1:0]              new_starvation;
  logic [FRAMES_BITS-1:0]              new_frames;
  logic [ROW_BITS-1:0]                 new_row;
  logic                                s4_clk;

  // Hit and the saturating row update of every way
  for (genvar w = 0; w < WAYS; w++) begin : g_update
    logic [STARVE_BITS:0]   starvation_sum;
    logic [FRAMES_BITS-1:0] frames;

    assign row_valid[w]        = s3_row[w][ROW_VALID];
    assign starvation[w]       = s3_row[w][ROW_STARVE_LSB +: STARVE_BITS];
    assign frames              = s3_row[w][ROW_FRAMES_LSB +: FRAMES_BITS];
    assign hit[w]              = row_valid[w] && (s3_row[w][ROW_KEY_LSB +: KEY_BITS] == s3_key);
    assign starvation_sum      = {1'b0, starvation[w]} + {1'b0, s3_charge};
    assign starvation_added[w] = starvation_sum[STARVE_BITS] ? '1 : starvation_sum[STARVE_BITS-1:0];
    assign frames_added[w]     = (&frames) ? frames : frames + 1'b1;
  end

  // Lowest hit and lowest invalid way
  assign hit_first     = hit & ~{hit[WAYS-2:0] | {hit[WAYS-3:0], 1'b0} | {hit[WAYS-4:0], 2'b00}, 1'b0};
  assign invalid_first = ~row_valid & {row_valid[WAYS-2:0] & {row_valid[WAYS-3:0], 1'b1} & {row_valid[WAYS-4:0], 2'b11}, 1'b1};

  // Least starvation, ties to the lowest way
  for (genvar i = 0; i < WAYS - 1; i++) begin : g_row_compare
    for (genvar j = 0; j < WAYS; j++) begin : g_column
      if (j > i) begin : g_upper
        assign not_above[i][j] = (starvation[i] <= starvation[j]);
      end else begin : g_lower
        assign not_above[i][j] = 1'b0;
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_least
    logic [WAYS-1:0] wins;

    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other > w) begin : g_above
        assign wins[other] = not_above[w][other];
      end else if (other < w) begin : g_below
        assign wins[other] = !not_above[other][w];
      end else begin : g_self
        assign wins[other] = 1'b1;
      end
    end

    assign least[w] = &wins;
  end

  assign any_hit     = |hit;
  assign any_invalid = !(&row_valid);
  assign victim      = any_invalid ? invalid_first : least;
  assign target      = any_hit ? hit_first : victim;

  always_comb begin
    new_starvation = s3_charge;
    new_frames     = FRAMES_BITS'(1);
    if (any_hit) begin
      new_starvation = (starvation_added[0] & {STARVE_BITS{hit_first[0]}})
                     | (starvation_added[1] & {STARVE_BITS{hit_first[1]}})
                     | (starvation_added[2] & {STARVE_BITS{hit_first[2]}})
                     | (starvation_added[3] & {STARVE_BITS{hit_first[3]}});
      new_frames     = (frames_added[0] & {FRAMES_BITS{hit_first[0]}})
                     | (frames_added[1] & {FRAMES_BITS{hit_first[1]}})
                     | (frames_added[2] & {FRAMES_BITS{hit_first[2]}})
                     | (frames_added[3] & {FRAMES_BITS{hit_first[3]}});
    end
  end

  assign new_row = {1'b1, s3_key, new_starvation, new_frames, stamp[STAMP_LAST_LSB +: LAST_BITS]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_write <= '0;
      eviction <= 1'b0;
    end else begin
      s4_write <= target & {WAYS{s3_valid}};
      eviction <= s3_valid && !any_hit && !any_invalid;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_mode),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_way_index <= s3_way_index;
    s4_row       <= new_row;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // One event per slot, so the one-deep bypass covers every pending write
  slot_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_valid && s2_valid));

  // Reads and writes never meet on one edge
  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_valid && (|s4_write)));

  no_event_while_clearing : assert property (@(posedge clk) disable iff (!rst_n)
    !(clearing && s1_valid));

  single_target : assert property (@(posedge clk) disable iff (!rst_n)
    (s4_write & (s4_write - 1'b1)) == '0);

endmodule
