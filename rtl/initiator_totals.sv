// ============================================================================
// initiator_totals.sv -- initiator totals and threshold crossing
// ============================================================================

module initiator_totals
  import sdd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Hash stage
  input  logic                         s1_valid,
  input  logic [INDEX_BITS-1:0]        s1_total_index,
  input  logic                         s1_charge_nonzero,

  // Read stage
  input  logic [PORT_BITS-1:0]         s2_port,
  input  logic [SID_BITS-1:0]          s2_sid,
  input  logic [CHARGE_BITS-1:0]       s2_charge,

  // SRAM clear after reset
  input  logic                         clearing,
  input  logic [INDEX_BITS-1:0]        clear_index,

  // Configuration
  input  logic [UNITS_BITS-1:0]        total_threshold,
  input  logic [4:0]                   step_log2,

  // Candidate queue
  output logic                         push_valid,
  output logic [CANDIDATE_BITS-1:0]    push_data,

  output logic                         dropped_charge
);

  // ==========================================================================
  // Stage 2: read edge, only for a nonzero charge
  // ==========================================================================

  logic                                s2_touch;
  logic [INDEX_BITS-1:0]               s2_index;
  logic                                s1_touch;

  assign s1_touch = s1_valid && s1_charge_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_touch <= 1'b0;
    end else begin
      s2_touch <= s1_touch;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index <= s1_total_index;
    end
  end

  // ==========================================================================
  // Totals SRAM
  // ==========================================================================

  logic                                s4_write;
  logic [INDEX_BITS-1:0]               s4_index;
  logic [TOTAL_ROW_BITS-1:0]           s4_row;
  logic [TOTAL_ROW_BITS-1:0]           read_row;
  logic                                chip_enable;
  logic                                write_enable;
  logic [INDEX_BITS-1:0]               address;
  logic [TOTAL_ROW_BITS-1:0]           write_row;

  assign chip_enable  = clearing || s1_touch || s4_write;
  assign write_enable = clearing || s4_write;
  assign write_row    = clearing ? '0 : s4_row;

  always_comb begin
    if (clearing) begin
      address = clear_index;
    end else if (s4_write) begin
      address = s4_index;
    end else begin
      address = s1_total_index;
    end
  end

  sram_256x64 u_sram (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_row),
    .read_data    (read_row)
  );

  // ==========================================================================
  // Stage 3: row registered, bypass from the previous event
  // ==========================================================================

  logic                                s3_touch;
  logic [PORT_BITS-1:0]                s3_port;
  logic [SID_BITS-1:0]                 s3_sid;
  logic [CHARGE_BITS-1:0]              s3_charge;
  logic [INDEX_BITS-1:0]               s3_index;
  logic [TOTAL_ROW_BITS-1:0]           s3_row;
  logic                                bypass;
  logic                                s3_clk;

  // Margins are (total - TOTAL_THRESHOLD * 128) in 41-bit two's complement, so
  // bits 38:7 of a non-negative margin are (units - TOTAL_THRESHOLD). The parts
  // that do not depend on the row are formed here, ahead of the SRAM data.
  // The threshold is taken once, at this edge, with the charge's margin, and
  // every compare of the event in stage 4 uses that copy, so that a write of
  // TOTAL_THRESHOLD meets an event with either its old or its new value.
  localparam int MARGIN_BITS = TOTAL_BITS + 2;

  logic [MARGIN_BITS-1:0]              threshold_cycles;
  logic [MARGIN_BITS-1:0]              s3_charge_below;
  logic [UNITS_BITS-1:0]               s3_threshold;

  assign threshold_cycles = MARGIN_BITS'({total_threshold, {UNIT_SHIFT{1'b0}}});

  assign bypass = s4_write && (s4_index == s2_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_touch <= 1'b0;
    end else begin
      s3_touch <= s2_touch;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_touch),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_port         <= s2_port;
    s3_sid          <= s2_sid;
    s3_charge       <= s2_charge;
    s3_index        <= s2_index;
    s3_row          <= bypass ? s4_row : read_row;
    s3_charge_below <= MARGIN_BITS'(s2_charge) - threshold_cycles;
    s3_threshold    <= total_threshold;
  end

  // ==========================================================================
  // Stage 4: row policy and crossing margins
  // ==========================================================================

  logic                                row_valid;
  logic [SID_BITS-1:0]                 resident;
  logic [TOTAL_BITS-1:0]               total;
  logic [UNITS_BITS-1:0]               units;
  logic                                same;
  logic                                claim;
  logic                                exceeds;
  logic                                takeover;
  logic                                wears;
  logic [TOTAL_BITS-1:0]               charge_wide;
  logic [TOTAL_BITS:0]                 grown;
  logic [TOTAL_BITS-1:0]               worn;
  logic [TOTAL_BITS-1:0]               new_total;
  logic [SID_BITS-1:0]                 new_sid;
  logic [MARGIN_BITS-1:0]              grown_margin;
  logic [MARGIN_BITS-1:0]              taken_margin;
  logic [MARGIN_BITS-1:0]              new_margin;
  logic                                new_reached;
  logic [UNITS_BITS-1:0]               new_step_base;
  logic [UNITS_BITS:0]                 resident_margin;
  logic                                resident_below;
  logic                                old_below;
  logic [UNITS_BITS-1:0]               old_step_base;
  logic                                s4_clk;

  assign row_valid   = s3_row[TOTAL_VALID];
  assign resident    = s3_row[TOTAL_SID_LSB +: SID_BITS];
  assign total       = s3_row[TOTAL_BITS-1:0];
  assign units       = total[TOTAL_BITS-1 -: UNITS_BITS];
  assign charge_wide = TOTAL_BITS'(s3_charge);

  // Row outcome
  assign same     = row_valid && (resident == s3_sid);
  assign claim    = !row_valid || same;
  assign exceeds  = charge_wide > total;
  assign takeover = !claim && exceeds;
  assign wears    = !claim && !exceeds;

  // Every outcome is formed in parallel and selected late, an invalid row
  // giving the same result as a takeover
  assign grown = {1'b0, total} + {1'b0, charge_wide};
  assign worn  = total - charge_wide;

  always_comb begin
    if (same) begin
      new_total = grown[TOTAL_BITS] ? '1 : grown[TOTAL_BITS-1:0];
    end else if (wears) begin
      new_total = worn;
    end else begin
      new_total = charge_wide;
    end
  end

  assign new_sid = wears ? resident : s3_sid;

  // New units against the threshold. A total lowered by a losing newcomer
  // sends no candidate, so only a grown total and a newcomer's need a margin.
  assign grown_margin = MARGIN_BITS'(total) + s3_charge_below;
  assign taken_margin = s3_charge_below;
  assign new_margin   = same ? grown_margin : taken_margin;

  // A saturated total has units of all ones, which always reach the threshold
  always_comb begin
    if (same && grown[TOTAL_BITS]) begin
      new_reached   = 1'b1;
      new_step_base = ~s3_threshold;
    end else begin
      new_reached   = !new_margin[MARGIN_BITS-1];
      new_step_base = new_margin[TOTAL_BITS-1 -: UNITS_BITS];
    end
  end

  // Old units: the row's own for its initiator, 0 for a newcomer
  assign resident_margin = {1'b0, units} - {1'b0, s3_threshold};
  assign resident_below  = resident_margin[UNITS_BITS];
  assign old_below       = same ? resident_below : (s3_threshold != '0);
  assign old_step_base   = same ? resident_margin[UNITS_BITS-1:0] : -s3_threshold;

  // Stage 4 registers
  logic                                s4_update;
  logic                                s4_final;
  logic [PORT_BITS-1:0]                s4_port;
  logic                                s4_new_reached;
  logic                                s4_old_below;
  logic [UNITS_BITS-1:0]               s4_new_step_base;
  logic [UNITS_BITS-1:0]               s4_old_step_base;
  logic [SID_BITS-1:0]                 s4_final_sid;
  logic [UNITS_BITS-1:0]               s4_final_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_write       <= 1'b0;
      s4_update      <= 1'b0;
      s4_final       <= 1'b0;
      dropped_charge <= 1'b0;
    end else begin
      s4_write       <= s3_touch;
      s4_update      <= s3_touch && !wears;
      s4_final       <= s3_touch && takeover && !resident_below;
      dropped_charge <= s3_touch && wears;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_touch),
    .test_enable (test_mode),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_index         <= s3_index;
    s4_row           <= {1'b1, new_sid, new_total};
    s4_port          <= s3_port;
    s4_new_reached   <= new_reached;
    s4_old_below     <= old_below;
    s4_new_step_base <= new_step_base;
    s4_old_step_base <= old_step_base;
    s4_final_sid     <= resident;
    s4_final_units   <= units;
  end

  // ==========================================================================
  // Stage 5: crossing test, candidates into the queue
  // ==========================================================================

  logic [UNITS_BITS-1:0]               step_mask;
  logic                                step_moved;
  logic                                send;
  logic                                deferred;
  logic [SID_BITS-1:0]                 row_sid;
  logic [UNITS_BITS-1:0]               row_units;
  logic [CANDIDATE_BITS-1:0]           final_candidate;
  logic [CANDIDATE_BITS-1:0]           row_candidate;

  assign step_mask  = '1 << step_log2;
  assign step_moved = |((s4_new_step_base ^ s4_old_step_base) & step_mask);
  assign send       = s4_update && s4_new_reached && (s4_old_below || step_moved);

  assign row_sid   = s4_row[TOTAL_SID_LSB +: SID_BITS];
  assign row_units = s4_row[TOTAL_BITS-1 -: UNITS_BITS];

  assign final_candidate = {s4_final_sid, s4_final_units, s4_port, 4'b0000, &s4_final_units, 1'b1};
  assign row_candidate   = {row_sid, row_units, s4_port, 4'b0000, &row_units, 1'b0};

  // The final candidate goes first. The newcomer's follows one edge later from
  // the same stage 4 registers, which the next event loads only at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= s4_final && send;
    end
  end

  assign push_valid = s4_final || deferred || send;
  assign push_data  = s4_final ? final_candidate : row_candidate;

  // ==========================================================================
  // Checks
  // ==========================================================================

  deferred_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(deferred && s4_update));

  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_touch && s4_write));

endmodule
