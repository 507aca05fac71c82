// ============================================================================
// strip_model_pkg.sv -- reference model of the strip for its testbench
// ============================================================================

package strip_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PORTS      = 32;
  localparam int PARTITIONS = 8;
  localparam int MAX_DEPTH  = 32;
  localparam int QUEUE_SIZE = 4;

  localparam logic [7:0] REG_BB_CREDIT          = 8'h00;
  localparam logic [7:0] REG_ALARM_THRESHOLD    = 8'h04;
  localparam logic [7:0] REG_PORT_STATUS        = 8'h08;
  localparam logic [7:0] REG_LONGEST_INTERVAL   = 8'h0C;
  localparam logic [7:0] REG_TOTAL_THRESHOLD    = 8'h10;
  localparam logic [7:0] REG_STEP_LOG2          = 8'h11;
  localparam logic [7:0] REG_EVENTS_ACCEPTED    = 8'h12;
  localparam logic [7:0] REG_EVICTIONS          = 8'h13;
  localparam logic [7:0] REG_DROPPED_CHARGES    = 8'h14;
  localparam logic [7:0] REG_DROPPED_CANDIDATES = 8'h15;
  localparam logic [7:0] REG_QUEUE_ERRORS       = 8'h16;
  localparam logic [7:0] REG_ID                 = 8'h17;

  localparam logic [7:0] REG_PLL_CTRL           = 8'h00;
  localparam logic [7:0] REG_PLL_STATUS         = 8'h01;
  localparam logic [7:0] REG_PLL_SETTLE         = 8'h02;
  localparam logic [7:0] REG_LIST_SELECT        = 8'h03;
  localparam logic [7:0] REG_LIST_COMMAND       = 8'h04;
  localparam logic [7:0] REG_LIST_SID           = 8'h10;
  localparam logic [7:0] REG_LIST_TOTAL         = 8'h11;
  localparam logic [7:0] REG_LIST_SOURCE        = 8'h12;
  localparam logic [7:0] REG_LIST_CAPTURES      = 8'h13;
  localparam logic [7:0] REG_LIST_DROPS         = 8'h20;
  localparam logic [7:0] REG_LIST_UPDATES       = 8'h21;
  localparam logic [7:0] REG_CAND_TOTAL         = 8'h22;

  localparam logic [31:0] RESET_ALARM_THRESHOLD = 32'h0001_9F0A;
  localparam logic [31:0] RESET_TOTAL_THRESHOLD = 32'h0000_206C;
  localparam logic [31:0] RESET_STEP_LOG2       = 32'd13;
  localparam logic [31:0] PARTITION_ID          = 32'h5344_0001;
  localparam logic [31:0] RESET_PLL_CTRL        = 32'h0000_0A03;
  localparam logic [31:0] RESET_PLL_SETTLE      = 32'd1024;

  localparam logic [3:0] HOP_MASTER = 4'd8;

  localparam logic [31:0] COMMAND_CAPTURE = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR   = 32'h2;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_ERROR    = 2'd1;
  localparam logic [1:0] STATUS_NO_REG   = 2'd2;
  localparam logic [1:0] STATUS_NO_NODE  = 2'd3;

  // Ring position of a partition
  function automatic logic [3:0] partition_hop(int partition);
    if (partition < 4)
      return 4'(partition);
    return 4'(11 - partition);
  endfunction

  // ==========================================================================
  // H3 hashes
  // ==========================================================================

  localparam logic [31:0] SEED_WAY [4] = '{32'h9E37_79B9, 32'h7F4A_7C15, 32'h85EB_CA6B, 32'hC2B2_AE35};
  localparam logic [31:0] SEED_TOTALS  = 32'h27D4_EB2F;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [7:0] h3_hash(logic [31:0] seed, logic [63:0] key, int bits);
    logic [31:0] s;
    logic [7:0]  index;
    s = seed;
    index = 8'd0;
    for (int i = 0; i < bits; i++) begin
      s = xorshift32(s);
      if (key[i])
        index = index ^ s[7:0];
    end
    return index;
  endfunction

  function automatic logic [7:0] totals_row(logic [23:0] sid);
    return h3_hash(SEED_TOTALS, {40'd0, sid}, 24);
  endfunction

  function automatic logic [7:0] way_row(int way, logic [63:0] key);
    return h3_hash(SEED_WAY[way], key, 64);
  endfunction

  function automatic logic [31:0] add_sat32(logic [31:0] a, logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ==========================================================================
  // Candidate record
  // ==========================================================================

  class strip_candidate;
    int          partition;
    logic [23:0] sid;
    logic [31:0] units;
    int          port;
    bit          final_flag;
    longint      accept_edge;
    longint      gen_edge;
    int          serial;
    bit          done;
    bit          dropped;
    bit          may_vanish;
    bit          vanished;
    longint      seen_edge;
    strip_candidate previous;
  endclass

  // ==========================================================================
  // Credit monitor and charge queue of one port
  // ==========================================================================

  class strip_port_model;
    int unsigned bb_credit;
    bit          credit_valid;
    int unsigned count;
    bit          in_zero;
    longint      zero_start;
    logic [31:0] pending;
    logic [31:0] queue [$];
    logic [31:0] longest;
    logic [31:0] alarm_threshold;
    bit          sticky_alarm;
    bit          sticky_queue_error;
    int unsigned queue_errors;

    function new();
      reset();
    endfunction

    function void reset();
      bb_credit = 0;
      credit_valid = 0;
      count = 0;
      in_zero = 0;
      zero_start = 0;
      pending = 0;
      queue.delete();
      longest = 0;
      alarm_threshold = RESET_ALARM_THRESHOLD;
      sticky_alarm = 0;
      sticky_queue_error = 0;
      queue_errors = 0;
    endfunction

    // BB_CREDIT write, taken while the port is quiet; 0 stops monitoring
    function void load_credit(int unsigned value);
      bb_credit = value;
      count = value;
      credit_valid = value != 0;
      in_zero = 0;
    endfunction

    // Length of the running interval after edge now
    function longint interval_length(longint now);
      if (!credit_valid || !in_zero)
        return 0;
      return now - zero_start;
    endfunction

    function bit alarm_expected(longint now);
      return credit_valid && in_zero && alarm_threshold != 32'hFFFF_FFFF
             && (interval_length(now) > longint'(alarm_threshold));
    endfunction

    // One core edge. The design applies a credit event one edge after it is
    // sampled and pops one edge after acceptance; the model does both at the
    // sampling edge, which keeps their order and the interval lengths.
    function logic [31:0] tick(longint edge_index, bit accepted, bit credit_event, int rrdy, int sent);
      logic [31:0] charge;
      logic [31:0] length;
      int          next_count;
      bit          ended;
      charge = 0;
      if (alarm_expected(edge_index - 1))
        sticky_alarm = 1;
      if (accepted) begin
        if (queue.size() > 0) begin
          charge = queue.pop_front();
        end else begin
          queue_errors++;
          sticky_queue_error = 1;
        end
      end
      if (credit_event) begin
        ended = 0;
        if (credit_valid) begin
          next_count = int'(count) + rrdy - sent;
          if (next_count < 0)
            next_count = 0;
          if (next_count > int'(bb_credit))
            next_count = int'(bb_credit);

          // An R_RDY ends the interval even when frames keep the count at 0
          if (in_zero && (next_count != 0 || rrdy > 0)) begin
            length = 32'(edge_index - zero_start);
            pending = add_sat32(pending, length);
            if (length > longest)
              longest = length;
            in_zero = 0;
            ended = 1;
          end
          if (!in_zero && next_count == 0 && (count != 0 || ended)) begin
            in_zero = 1;
            zero_start = edge_index;
          end
          count = next_count;
        end

        // Pushes take the pending charge, with an interval ended at this edge
        for (int k = 0; k < sent; k++) begin
          if (queue.size() < QUEUE_SIZE) begin
            queue.push_back(k == 0 ? pending : 32'd0);
          end else begin
            queue_errors++;
            sticky_queue_error = 1;
          end
        end
        if (sent > 0)
          pending = 0;
      end
      if (alarm_expected(edge_index))
        sticky_alarm = 1;
      return charge;
    endfunction

    function logic [31:0] port_status(longint now);
      logic [31:0] value;
      value = 32'd0;
      value[15:0] = 16'(count);
      value[16] = credit_valid;
      value[17] = alarm_expected(now);
      value[18] = sticky_alarm || alarm_expected(now);
      value[19] = sticky_queue_error;
      return value;
    endfunction

    // Write of PORT_STATUS clears the sticky bits written with 1
    function void clear_sticky(logic [31:0] data, longint now);
      if (data[18] && !alarm_expected(now))
        sticky_alarm = 0;
      if (data[19])
        sticky_queue_error = 0;
    endfunction
  endclass

  // ==========================================================================
  // Exchange table, initiator totals and candidates of one partition
  // ==========================================================================

  class strip_partition_model;
    int          index;
    bit          row_valid [4][256];
    logic [63:0] row_key   [4][256];
    logic [31:0] row_starv [4][256];
    bit          total_valid [256];
    logic [23:0] total_sid   [256];
    logic [38:0] total_value [256];
    logic [31:0] total_threshold;
    logic [4:0]  step_log2;
    int unsigned events_accepted;
    int unsigned evictions;
    int unsigned dropped_charges;
    int unsigned dropped_candidates;
    int unsigned candidates_sent;
    strip_candidate last_candidate;

    function new(int partition);
      index = partition;
      reset();
    endfunction

    function void reset();
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 256; r++) begin
          row_valid[w][r] = 0;
          row_key[w][r] = 0;
          row_starv[w][r] = 0;
        end
      for (int r = 0; r < 256; r++) begin
        total_valid[r] = 0;
        total_sid[r] = 0;
        total_value[r] = 0;
      end
      total_threshold = RESET_TOTAL_THRESHOLD;
      step_log2 = 5'(RESET_STEP_LOG2);
      events_accepted = 0;
      evictions = 0;
      dropped_charges = 0;
      dropped_candidates = 0;
      candidates_sent = 0;
      last_candidate = null;
    endfunction

    static function logic [31:0] units_of(logic [38:0] total);
      return total[38:7];
    endfunction

    function bit crossing(logic [31:0] old_units, logic [31:0] new_units);
      logic [31:0] old_step;
      logic [31:0] new_step;
      if (new_units < total_threshold)
        return 0;
      if (old_units < total_threshold)
        return 1;
      old_step = (old_units - total_threshold) >> step_log2;
      new_step = (new_units - total_threshold) >> step_log2;
      return old_step != new_step;
    endfunction

    // Exchange table update
    function void update_exchange(logic [63:0] key, logic [31:0] charge);
      logic [7:0] rows [4];
      int         victim;
      for (int w = 0; w < 4; w++)
        rows[w] = way_row(w, key);
      for (int w = 0; w < 4; w++)
        if (row_valid[w][rows[w]] && row_key[w][rows[w]] == key) begin
          row_starv[w][rows[w]] = add_sat32(row_starv[w][rows[w]], charge);
          return;
        end
      victim = -1;
      for (int w = 0; w < 4; w++)
        if (victim < 0 && !row_valid[w][rows[w]])
          victim = w;
      if (victim < 0) begin
        victim = 0;
        for (int w = 1; w < 4; w++)
          if (row_starv[w][rows[w]] < row_starv[victim][rows[victim]])
            victim = w;
        evictions++;
      end
      row_valid[victim][rows[victim]] = 1;
      row_key[victim][rows[victim]] = key;
      row_starv[victim][rows[victim]] = charge;
    endfunction

    // One accepted event; candidates are appended in the order they are sent
    function void accept(logic [63:0] key, logic [31:0] charge, int port, longint edge_index,
                         ref strip_candidate sent [$]);
      logic [23:0] sid;
      logic [7:0]  row;
      logic [39:0] sum;
      logic [38:0] old_total;
      logic [38:0] new_total;
      int          produced;
      sid = key[63:40];
      events_accepted++;
      update_exchange(key, charge);
      if (charge == 0)
        return;
      row = totals_row(sid);
      produced = 0;
      if (!total_valid[row] || total_sid[row] == sid) begin
        old_total = total_valid[row] ? total_value[row] : 39'd0;
        sum = {1'b0, old_total} + {8'd0, charge};
        new_total = sum[39] ? {39{1'b1}} : sum[38:0];
        total_valid[row] = 1;
        total_sid[row] = sid;
        total_value[row] = new_total;
        if (crossing(units_of(old_total), units_of(new_total))) begin
          add_candidate(sid, units_of(new_total), port, 0, edge_index, produced, sent);
          produced++;
        end
      end else if ({7'd0, charge} > total_value[row]) begin
        if (units_of(total_value[row]) >= total_threshold) begin
          add_candidate(total_sid[row], units_of(total_value[row]), port, 1, edge_index, produced, sent);
          produced++;
        end
        total_sid[row] = sid;
        total_value[row] = {7'd0, charge};
        if (units_of(total_value[row]) >= total_threshold) begin
          add_candidate(sid, units_of(total_value[row]), port, 0, edge_index, produced, sent);
          produced++;
        end
      end else begin
        total_value[row] = total_value[row] - {7'd0, charge};
        if (dropped_charges != 32'hFFFF_FFFF)
          dropped_charges++;
      end
    endfunction

    function void add_candidate(logic [23:0] sid, logic [31:0] units, int port, bit final_flag,
                                longint edge_index, int order, ref strip_candidate sent [$]);
      strip_candidate c;
      c = new();
      c.partition = index;
      c.sid = sid;
      c.units = units;
      c.port = port;
      c.final_flag = final_flag;
      c.accept_edge = edge_index;
      c.gen_edge = edge_index + 5 + order;
      c.done = 0;
      c.dropped = 0;
      c.seen_edge = 0;
      c.previous = last_candidate;
      last_candidate = c;
      candidates_sent++;
      sent.push_back(c);
    endfunction
  endclass

  // ==========================================================================
  // Ranked list of the spine
  // ==========================================================================

  class strip_list_entry;
    logic [23:0] sid;
    logic [31:0] total;
    int          partition;
    int          port;
    int          set_order;

    function strip_list_entry copy();
      strip_list_entry e;
      e = new();
      e.sid = sid;
      e.total = total;
      e.partition = partition;
      e.port = port;
      e.set_order = set_order;
      return e;
    endfunction

    function string image();
      return $sformatf("%06h/%0d/p%0d.%0d", sid, total, partition, port);
    endfunction
  endclass

  typedef strip_list_entry strip_list_t [$];

  // One state of the list, as left by the write at edge
  class strip_list_state;
    longint      at_edge;
    strip_list_t entries;
  endclass

  class strip_list_model;
    int              depth;
    strip_list_t     entries;
    strip_list_t     snapshot;
    int unsigned     drops;
    int unsigned     updates;
    int unsigned     candidates;
    int unsigned     captures;
    int              takes;

    // Largest report of every initiator taken since reset or clear
    strip_list_entry best [logic [23:0]];

    // Recent states, for checks of a capture whose edge lies in a window
    strip_list_state states [$];

    function new();
      depth = MAX_DEPTH;
      reset();
    endfunction

    function void reset();
      entries.delete();
      snapshot.delete();
      best.delete();
      drops = 0;
      updates = 0;
      candidates = 0;
      captures = 0;
      takes = 0;
      states.delete();
      record(0);
    endfunction

    function strip_list_t copy_list(strip_list_t from);
      strip_list_t result;
      foreach (from[i])
        result.push_back(from[i].copy());
      return result;
    endfunction

    function void record(longint at_edge);
      strip_list_state state;
      state = new();
      state.at_edge = at_edge;
      state.entries = copy_list(entries);
      states.push_back(state);
      while (states.size() > 256)
        void'(states.pop_front());
    endfunction

    function int find(logic [23:0] sid);
      foreach (entries[i])
        if (entries[i].sid == sid)
          return i;
      return -1;
    endfunction

    // Returns the new rank, or -1 for a drop
    function int apply(int partition, logic [23:0] sid, logic [31:0] units, int port, longint at_edge = 0);
      strip_list_entry e;
      int              found;
      int              position;
      candidates++;
      takes++;
      note_best(partition, sid, units, port);
      found = find(sid);
      if (found >= 0) begin
        e = entries[found];
        entries.delete(found);
        position = found;

        // A report that raises nothing is written in place
        if (units > e.total) begin
          e.total = units;
          e.partition = partition;
          e.port = port;
          e.set_order = takes;
          while (position > 0 && entries[position - 1].total < e.total)
            position--;
        end
        entries.insert(position, e);
        updates++;
        record(at_edge);
        return position;
      end
      if (entries.size() >= depth && units <= entries[depth - 1].total) begin
        if (drops != 32'hFFFF_FFFF)
          drops++;
        return -1;
      end
      e = new();
      e.sid = sid;
      e.total = units;
      e.partition = partition;
      e.port = port;
      e.set_order = takes;
      position = 0;
      while (position < entries.size() && entries[position].total >= e.total)
        position++;
      entries.insert(position, e);
      if (entries.size() > depth)
        void'(entries.pop_back());
      updates++;
      record(at_edge);
      return position;
    endfunction

    function void note_best(int partition, logic [23:0] sid, logic [31:0] units, int port);
      strip_list_entry e;
      if (best.exists(sid) && units <= best[sid].total)
        return;
      e = new();
      e.sid = sid;
      e.total = units;
      e.partition = partition;
      e.port = port;
      e.set_order = takes;
      best[sid] = e;
    endfunction

    // A candidate that the list would drop, without applying it
    function bit would_drop(logic [23:0] sid, logic [31:0] units);
      if (find(sid) >= 0)
        return 0;
      return entries.size() >= depth && units <= entries[depth - 1].total;
    endfunction

    // The depth initiators with the largest reports taken, first taken first among equals
    function strip_list_t exact_top();
      strip_list_t all;
      foreach (best[sid])
        all.push_back(best[sid]);
      all.sort() with ({~item.total, 32'(item.set_order)});
      while (all.size() > depth)
        void'(all.pop_back());
      return all;
    endfunction

    // Empty string when the list equals the exact top
    function string exact_mismatch();
      strip_list_t top;
      top = exact_top();
      if (top.size() != entries.size())
        return $sformatf("list holds %0d entries, exact top %0d", entries.size(), top.size());
      foreach (top[i])
        if (top[i].sid != entries[i].sid || top[i].total != entries[i].total
            || top[i].partition != entries[i].partition || top[i].port != entries[i].port)
          return $sformatf("entry %0d is %s, exact top has %s", i, entries[i].image(), top[i].image());
      return "";
    endfunction

    function void capture();
      snapshot = copy_list(entries);
      captures++;
    endfunction

    function void clear(longint at_edge = 0);
      entries.delete();
      best.delete();
      record(at_edge);
    endfunction

    // Register fields of one entry of a list, zero beyond its end
    static function logic [31:0] field(strip_list_t from, int index, logic [7:0] address);
      if (index >= from.size())
        return 32'd0;
      case (address)
        REG_LIST_SID:    return {8'h80, from[index].sid};
        REG_LIST_TOTAL:  return from[index].total;
        REG_LIST_SOURCE: return 32'(from[index].partition) | (32'(from[index].port) << 4);
        default:         return 32'd0;
      endcase
    endfunction
  endclass

endpackage
