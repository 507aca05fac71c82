// ============================================================================
// strip_scoreboard_pkg.sv -- port stimulus and scoreboard of the strip bench
// ============================================================================

package strip_scoreboard_pkg;
  import strip_model_pkg::*;
  import strip_port_driver_pkg::*;

  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_ACTIVE} core_state_t;

  typedef struct {
    longint      at_edge;
    int          port;
    int          rrdy;
    int          sent;
    logic [71:0] frame;
    logic [71:0] more;
    bit          use_more;
    int          hold;
  } credit_action_t;

  class strip_scoreboard;
    int                   errors;
    int                   message_limit;
    bit                   trace;
    core_state_t          core_state;
    longint               grants_from;

    strip_port_driver     drivers    [32];
    strip_partition_model partitions [8];
    strip_list_model      list_model;
    strip_candidate       pending [$];

    // Initiators whose candidates a directed run makes find the queue full
    bit                   queue_drops [logic [23:0]];
    strip_candidate       history [$];
    int                   candidate_serial;

    int                   last_winner     [8];
    longint               last_grant_edge [8];
    longint               last_list_write;
    longint               last_list_slot;
    bit                   exact_timing;
    int                   max_latency;
    int                   list_writes_seen;

    // List depth, learnt from the first fill of the list after power-up
    bit                   depth_known;
    bit                   depth_probe;

    // Candidates of a burst may be lost in a full partition queue. Those not
    // written are counted apart, as ambiguous when the list would have
    // dropped them too.
    bit                   burst_window;
    int unsigned          vanished_certain   [8];
    int unsigned          vanished_ambiguous [8];

    // Latencies of list writes, kept while collecting
    bit                   collect_latency;
    int                   latencies [$];
    int                   burst_max_latency;

    longint               window_start;
    longint               window_end;
    int unsigned          window_count [8];

    logic [23:0]          initiator_pool [$];
    credit_action_t       plan [$];

    function new();
      errors = 0;
      message_limit = 60;
      trace = 0;
      core_state = CORE_UNKNOWN;
      grants_from = 0;
      for (int p = 0; p < PORTS; p++)
        drivers[p] = new(p);
      for (int q = 0; q < PARTITIONS; q++) begin
        partitions[q] = new(q);
        last_winner[q] = -1;
        last_grant_edge[q] = -10;
        window_count[q] = 0;
      end
      list_model = new();
      candidate_serial = 0;
      last_list_write = -10;
      last_list_slot = -10;
      exact_timing = 0;
      max_latency = -1;
      list_writes_seen = 0;
      depth_known = 0;
      depth_probe = 0;
      burst_window = 0;
      collect_latency = 0;
      burst_max_latency = -1;
      foreach (vanished_certain[q]) begin
        vanished_certain[q] = 0;
        vanished_ambiguous[q] = 0;
      end
      window_start = -1;
      window_end = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= message_limit)
        $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function void reset_models();
      for (int p = 0; p < PORTS; p++) begin
        drivers[p].model.reset();
        drivers[p].alarm_registered = 0;
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        partitions[q].reset();
        last_winner[q] = -1;
      end
      list_model.reset();
      pending.delete();
    endfunction

    // ========================================================================
    // Frames and credit behaviour
    // ========================================================================

    function logic [71:0] frame_of(logic [23:0] sid, logic [23:0] did, logic [15:0] oxid);
      return {sid, did, oxid, 8'($urandom_range(255))};
    endfunction

    function logic [71:0] random_frame(strip_port_driver d);
      logic [63:0] key;
      if (d.one_exchange && d.exchanges.size() != 0)
        return {d.exchanges[0], 8'($urandom_range(255))};
      if (d.exchanges.size() == 0 || $urandom_range(99) < 30) begin
        key = {d.initiators[$urandom_range(d.initiators.size() - 1)],
               d.targets[$urandom_range(d.targets.size() - 1)],
               16'($urandom_range(16'hFFFF))};
        if (d.exchanges.size() < 8)
          d.exchanges.push_back(key);
        else
          d.exchanges[$urandom_range(7)] = key;
      end else begin
        key = d.exchanges[$urandom_range(d.exchanges.size() - 1)];
      end
      return {key, 8'($urandom_range(255))};
    endfunction

    // Frames go out only on credit and never past the charge queue
    function void random_credit(strip_port_driver d, output int rrdy, output int sent);
      int owed;
      int room;
      int limit;
      owed = d.outstanding();
      rrdy = 0;
      sent = 0;
      if (d.stopping) begin
        d.stall_left = 0;
        if (owed > 0)
          rrdy = owed > 3 ? 3 : owed;
        return;
      end
      if (d.stall_left > 0) begin
        d.stall_left--;
      end else if ($urandom_range(999) < d.stall_per_mille) begin
        d.stall_left = d.stall_min + $urandom_range(d.stall_span - 1);
      end else if (owed > 0 && $urandom_range(99) < d.rrdy_percent) begin
        limit = owed > 3 ? 3 : owed;
        rrdy = 1 + $urandom_range(limit - 1);
      end else if ($urandom_range(999) < 4) begin
        rrdy = 1 + $urandom_range(2);
      end
      if ($urandom_range(99) < d.send_percent) begin
        room = QUEUE_SIZE - d.model.queue.size();
        limit = int'(d.model.count);
        if (room < limit)
          limit = room;
        if (limit > 3)
          limit = 3;
        if (limit > 0)
          sent = 1 + $urandom_range(limit - 1);
      end
    endfunction

    // ========================================================================
    // One port at a negative edge, for the next rising edge
    // ========================================================================

    function void port_cycle(int p, longint now, bit ready, logic alarm_bit,
                             output bit valid, output logic [71:0] data,
                             output bit credit_event, output logic [3:0] credit);
      strip_port_driver d;
      int               q;
      int               rrdy;
      int               sent;
      bit               accepted;
      logic [31:0]      charge;
      int               first_new;
      d = drivers[p];
      q = p / 4;
      rrdy = 0;
      sent = 0;
      credit_event = 0;

      // Credit events apply one edge after they are sampled, so the alarm
      // after edge now follows the model as it stood after edge now - 1
      if (core_state == CORE_ACTIVE && alarm_bit !== d.alarm_registered)
        fail($sformatf("alarm[%0d] is %b after edge %0d, interval %0d after edge %0d, threshold %0d",
                       p, alarm_bit, now, d.model.interval_length(now - 1), now - 1, d.model.alarm_threshold));
      d.alarm_registered = core_state == CORE_ACTIVE && d.model.alarm_expected(now);

      // Event accepted at the last edge leaves the bus
      if (d.accept_pending) begin
        d.presented = 0;
        d.accept_pending = 0;
      end

      // Credit event for the next edge
      if (core_state == CORE_ACTIVE) begin
        if (d.request) begin
          rrdy = d.request_rrdy;
          sent = d.request_sent;
          d.request = 0;
          credit_event = 1;
          foreach (d.request_frames[k])
            d.backlog.push_back(d.request_frames[k]);
          d.request_frames.delete();
        end else if (d.random_mode && d.model.credit_valid) begin
          random_credit(d, rrdy, sent);
          credit_event = rrdy > 0 || sent > 0;
          for (int k = 0; k < sent; k++)
            d.backlog.push_back(random_frame(d));
        end
      end

      // Oldest frame sent, possibly in the cycle of its credit event
      if (!d.presented && !d.hold && d.backlog.size() > 0) begin
        d.current = d.backlog.pop_front();
        d.presented = 1;
      end

      accepted = ready && d.presented;
      if (accepted) begin
        d.accept_pending = 1;
        d.accepted++;
        d.last_accept_edge = now + 1;
        if (now + 1 >= window_start && now + 1 < window_end)
          window_count[q]++;
      end

      if (core_state == CORE_ACTIVE) begin
        charge = d.model.tick(now + 1, accepted, credit_event, rrdy, sent);
        if (accepted) begin
          first_new = pending.size();
          partitions[q].accept(d.current[71:8], charge, p % 4, now + 1, pending);
          for (int k = first_new; k < pending.size(); k++) begin
            pending[k].serial = candidate_serial;
            pending[k].may_vanish = burst_window;
            candidate_serial++;
            if (queue_drops.exists(pending[k].sid)) begin
              pending[k].done = 1;
              pending[k].dropped = 1;
              pending[k].seen_edge = pending[k].gen_edge;
              partitions[q].last_candidate = pending[k].previous;
              partitions[q].dropped_candidates++;
            end
            history.push_back(pending[k]);
            if (trace)
              note($sformatf("candidate %06h units %0d partition %0d port %0d final %b accepted %0d charge %0d",
                             pending[k].sid, pending[k].units, q, p % 4, pending[k].final_flag, now + 1, charge));
          end
        end
      end

      valid = d.presented;
      data = d.current;
      credit = {2'(sent), 2'(rrdy)};
    endfunction

    // Grant rules of one partition, then its four ports
    function void partition_cycle(int q, longint now, logic [3:0] ready, logic [3:0] alarm_bits,
                                  output logic [3:0] valid, output logic [287:0] data,
                                  output logic [3:0] credit_valid, output logic [15:0] credit);
      logic [3:0] valid_before;
      int         granted;
      int         expected;
      bit         port_valid;
      logic [71:0] port_data;
      bit         port_credit_valid;
      logic [3:0] port_credit;
      for (int i = 0; i < 4; i++)
        valid_before[i] = drivers[4*q + i].presented;

      if (core_state == CORE_RESET) begin
        if (ready !== 4'd0)
          fail($sformatf("fev_ready of partition %0d is %b in reset", q, ready));
        if (alarm_bits !== 4'd0)
          fail($sformatf("alarm of partition %0d is %b in reset", q, alarm_bits));
      end else if (core_state == CORE_ACTIVE && ready !== 4'd0) begin
        granted = -1;
        for (int i = 3; i >= 0; i--)
          if (ready[i] === 1'b1)
            granted = i;
        if ($countones(ready) != 1 || granted < 0)
          fail($sformatf("fev_ready of partition %0d is %b", q, ready));
        if (now < grants_from)
          fail($sformatf("fev_ready of partition %0d at edge %0d, before the clear ends at %0d", q, now, grants_from));
        if (now - last_grant_edge[q] < 2)
          fail($sformatf("partition %0d granted at edges %0d and %0d", q, last_grant_edge[q], now));
        if (granted >= 0 && !valid_before[granted]) begin
          fail($sformatf("fev_ready of port %0d without fev_valid in the previous cycle", 4*q + granted));
        end else if (granted >= 0 && last_winner[q] >= 0) begin
          expected = -1;
          for (int k = 1; k <= 4; k++)
            if (expected < 0 && valid_before[(last_winner[q] + k) % 4])
              expected = (last_winner[q] + k) % 4;
          if (expected != granted)
            fail($sformatf("partition %0d granted port %0d, round robin after %0d with valid %b gives %0d",
                           q, granted, last_winner[q], valid_before, expected));
        end
        if (granted >= 0)
          last_winner[q] = granted;
        last_grant_edge[q] = now;
      end

      for (int i = 0; i < 4; i++) begin
        port_cycle(4*q + i, now, ready[i] === 1'b1, alarm_bits[i], port_valid, port_data,
                   port_credit_valid, port_credit);
        valid[i] = port_valid;
        data[72*i +: 72] = port_data;
        credit_valid[i] = port_credit_valid;
        credit[4*i +: 4] = port_credit;
      end
    endfunction

    // ========================================================================
    // Ranked list trace
    // ========================================================================

    // Entry edge into the spine input register is known when the partition's
    // previous candidate had left it
    function bit entry_known(strip_candidate c);
      if (c.previous == null)
        return 1;
      return c.previous.done && c.previous.seen_edge <= c.gen_edge;
    endfunction

    function bit older(strip_candidate d, strip_candidate t);
      if (d.partition == t.partition)
        return d.serial < t.serial;
      if (!entry_known(d))
        return 0;
      return d.gen_edge < t.gen_edge || (d.gen_edge == t.gen_edge && d.partition < t.partition);
    endfunction

    function bit before_in_merge(strip_candidate a, strip_candidate b);
      if (a.gen_edge != b.gen_edge)
        return a.gen_edge < b.gen_edge;
      if (a.partition != b.partition)
        return a.partition < b.partition;
      return a.serial < b.serial;
    endfunction

    // A dropped candidate takes its two cycles at the list like a written one
    function void drop_candidate(strip_candidate c, longint seen);
      int rank;
      rank = list_model.apply(c.partition, c.sid, c.units, c.port, seen);
      if (rank >= 0)
        fail($sformatf("bench: candidate %06h of partition %0d was predicted dropped", c.sid, c.partition));
      last_list_slot += 2;
      if (last_list_slot < c.gen_edge + 5)
        last_list_slot = c.gen_edge + 5;
      c.done = 1;
      c.dropped = 1;
      c.seen_edge = seen;
    endfunction

    // Burst candidate lost in its partition's queue, or dropped by the list
    function void vanish(strip_candidate c, longint seen);
      if (list_model.would_drop(c.sid, c.units))
        vanished_ambiguous[c.partition]++;
      else
        vanished_certain[c.partition]++;
      c.done = 1;
      c.dropped = 1;
      c.vanished = 1;
      c.seen_edge = seen;
    endfunction

    function void purge_pending();
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].done)
          pending.delete(i);
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].done)
          count++;
      return count;
    endfunction

    // The list takes a waiting candidate every second cycle, so a write falls
    // at the later of gen + 4 and two cycles after the previous candidate,
    // written or dropped
    function void list_write_seen(logic [23:0] sid, logic [4:0] rank, longint seen);
      strip_candidate target;
      strip_candidate first;
      int             predicted;
      int             latency;
      longint         earliest;
      // An older candidate of the same initiator that the list drops is
      // passed over, since the write belongs to a later one
      target = null;
      foreach (pending[i])
        if (!pending[i].done && pending[i].sid == sid && pending[i].gen_edge + 5 <= seen)
          if (target == null || before_in_merge(pending[i], target))
            target = pending[i];
      if (target != null && list_model.would_drop(sid, target.units)) begin
        strip_candidate later;
        later = null;
        foreach (pending[i])
          if (!pending[i].done && pending[i] != target && pending[i].sid == sid && pending[i].gen_edge + 5 <= seen
              && !list_model.would_drop(sid, pending[i].units))
            if (later == null || before_in_merge(pending[i], later))
              later = pending[i];
        if (later != null) begin
          drop_candidate(target, seen);
          target = later;
        end
      end
      if (target == null) begin
        fail($sformatf("list update of S_ID %06h rank %0d at edge %0d has no candidate", sid, rank, seen));
        return;
      end

      // Older candidates go first; only a predicted drop may pass unseen
      forever begin
        first = null;
        foreach (pending[i])
          if (!pending[i].done && pending[i] != target && older(pending[i], target))
            if (first == null || before_in_merge(pending[i], first))
              first = pending[i];
        if (first == null)
          break;
        if (first.may_vanish && first.partition == target.partition) begin
          vanish(first, seen);
        end else if (list_model.would_drop(first.sid, first.units)) begin
          drop_candidate(first, seen);
        end else begin
          fail($sformatf("list wrote %06h (partition %0d, accepted %0d) before older %06h (partition %0d, accepted %0d)",
                         target.sid, target.partition, target.accept_edge, first.sid, first.partition, first.accept_edge));
          first.done = 1;
          first.seen_edge = seen;
        end
      end

      if (trace)
        note($sformatf("list write %06h rank %0d seen %0d", sid, rank, seen));
      predicted = list_model.apply(target.partition, target.sid, target.units, target.port, seen);
      if (predicted < 0)
        fail($sformatf("list wrote %06h from partition %0d, predicted a drop", sid, target.partition));
      else if (predicted != int'(rank))
        fail($sformatf("list update of %06h (partition %0d, units %0d) at rank %0d, predicted %0d",
                       sid, target.partition, target.units, rank, predicted));
      check_exact($sformatf("list write of %06h at edge %0d", sid, seen));

      // A candidate lost in a burst frees no list slot, so the slot is not exact then
      earliest = target.gen_edge + 5;
      if (last_list_slot + 2 > earliest)
        earliest = last_list_slot + 2;
      if (seen < earliest || (exact_timing && !burst_window && seen != earliest))
        fail($sformatf("list update of %06h (partition %0d, accepted %0d) seen at edge %0d, expected %0d",
                       sid, target.partition, target.accept_edge, seen, earliest));
      target.done = 1;
      target.seen_edge = seen;
      last_list_slot = seen;
      latency = int'(seen - target.accept_edge - 1);
      if (latency > max_latency)
        max_latency = latency;
      if (collect_latency)
        latencies.push_back(latency);
      if (burst_window && latency > burst_max_latency)
        burst_max_latency = latency;
      list_writes_seen++;
      purge_pending();
    endfunction

    function void expire_pending(longint seen);
      strip_candidate first;
      forever begin
        first = null;
        foreach (pending[i])
          if (!pending[i].done)
            if (first == null || before_in_merge(pending[i], first))
              first = pending[i];
        if (first == null)
          return;
        if (depth_probe && !depth_known && seen >= first.gen_edge + 40) begin
          learn_depth();
        end
        if (first.may_vanish && seen >= first.gen_edge + 400) begin
          vanish(first, seen);
        end else if (!first.may_vanish && seen >= first.gen_edge + 40 && list_model.would_drop(first.sid, first.units)) begin
          drop_candidate(first, seen);
        end else if (seen >= first.gen_edge + 400) begin
          fail($sformatf("candidate %06h of partition %0d accepted at %0d never reached the list",
                         first.sid, first.partition, first.accept_edge));
          first.done = 1;
          first.seen_edge = seen;
        end else begin
          return;
        end
        purge_pending();
      end
    endfunction

    // List trace seen at a negative edge belongs to the next rising edge
    function void spine_cycle(longint now, logic upd_valid, logic [23:0] upd_sid, logic [4:0] upd_rank);
      longint seen;
      seen = now + 1;
      if (core_state == CORE_RESET && upd_valid !== 1'b0)
        fail("list_upd_valid high in reset");
      if (core_state != CORE_ACTIVE)
        return;
      if (upd_valid === 1'b1) begin
        longint previous;
        previous = last_list_write;
        if (seen - previous < 2)
          fail($sformatf("list written in consecutive cycles at edge %0d", seen));
        last_list_write = seen;
        list_write_seen(upd_sid, upd_rank, seen);
      end
      expire_pending(seen);
    endfunction

    // The list is full when a candidate of the probe goes unwritten
    function void learn_depth();
      int depth;
      depth = list_model.entries.size();
      if (depth < 8 || depth > MAX_DEPTH)
        fail($sformatf("list stopped taking candidates at %0d entries", depth));
      list_model.depth = depth;
      depth_known = 1;
    endfunction

    function void check_exact(string what);
      string mismatch;
      mismatch = list_model.exact_mismatch();
      if (mismatch != "")
        fail($sformatf("after the %s, the list model differs from the exact top: %s", what, mismatch));
    endfunction

    // Latency of the candidate of one event
    function int latency_of(logic [23:0] sid, longint accepted_edge);
      foreach (history[i])
        if (history[i].sid == sid && history[i].accept_edge == accepted_edge && history[i].done && !history[i].dropped)
          return int'(history[i].seen_edge - history[i].accept_edge - 1);
      return -1;
    endfunction

    // ========================================================================
    // Directed stimulus
    // ========================================================================

    // Frames sent after the first are more when use_more is set, else frame again
    function void request_credit(int p, int rrdy, int sent, logic [71:0] frame = 72'd0,
                                 logic [71:0] more = 72'd0, bit use_more = 0);
      strip_port_driver d;
      d = drivers[p];
      if (d.request)
        fail($sformatf("bench: port %0d has a request outstanding", p));
      d.request = 1;
      d.request_rrdy = rrdy;
      d.request_sent = sent;
      d.request_frames.delete();
      for (int k = 0; k < sent; k++)
        d.request_frames.push_back((k > 0 && use_more) ? more : frame);
    endfunction

    // Frames reported sent whose frame events never come
    function void request_unpresented(int p, int sent);
      request_credit(p, 0, sent);
      drivers[p].request_frames.delete();
    endfunction

    // Frame event that no credit event reported
    function void present_unreported(int p, logic [71:0] frame);
      drivers[p].backlog.push_back(frame);
    endfunction

    function void plan_credit(longint at_edge, int p, int rrdy, int sent, logic [71:0] frame = 72'd0);
      plan_frames(at_edge, p, rrdy, sent, frame, frame);
    endfunction

    // Credit event whose first frame is first and the others rest
    function void plan_frames(longint at_edge, int p, int rrdy, int sent, logic [71:0] first, logic [71:0] rest);
      credit_action_t action;
      action.at_edge = at_edge;
      action.port = p;
      action.rrdy = rrdy;
      action.sent = sent;
      action.frame = first;
      action.more = rest;
      action.use_more = 1;
      action.hold = -1;
      insert_action(action);
    endfunction

    // Frame events of a port held back (1) or presented again (0) from an edge
    function void plan_hold(longint at_edge, int p, bit hold);
      credit_action_t action;
      action.at_edge = at_edge;
      action.port = p;
      action.rrdy = 0;
      action.sent = 0;
      action.frame = 72'd0;
      action.more = 72'd0;
      action.use_more = 0;
      action.hold = int'(hold);
      insert_action(action);
    endfunction

    function void insert_action(credit_action_t action);
      int i;
      plan.push_back(action);
      i = plan.size() - 1;
      while (i > 0 && plan[i - 1].at_edge > action.at_edge) begin
        plan[i] = plan[i - 1];
        i--;
      end
      plan[i] = action;
    endfunction

    // Zero-credit interval of exactly length cycles on a port loaded with BB_CREDIT 1
    function void plan_interval(int p, longint start, int length);
      plan_credit(start, p, 0, 1, frame_of(24'hFFFFF0 + 24'(p % 16), 24'h010000, 16'h0));
      plan_credit(start + length, p, 1, 0);
    endfunction

    // Frame that takes the interval since the port's last frame. The port has
    // BB_CREDIT 1 and is in an interval started by its last frame.
    function void plan_charge(int p, longint at_edge, logic [71:0] frame);
      plan_credit(at_edge - 7, p, 1, 0);
      plan_credit(at_edge, p, 0, 1, frame);
    endfunction

    // A candidate of a given number of units: interval, then one frame of the initiator
    function void plan_candidate(int p, logic [23:0] sid, int units, longint start);
      plan_interval(p, start, 128 * units + 5);
      plan_credit(start + 128 * units + 12, p, 0, 1, frame_of(sid, 24'h060000 + 24'(p), 16'(p)));
    endfunction

    // S_IDs on distinct totals rows
    function logic [23:0] fresh_sid();
      logic [23:0] sid;
      bit          clash;
      do begin
        sid = 24'($urandom());
        clash = sid == 24'd0 || sid[23:8] == 16'hFFFF;
        foreach (initiator_pool[i])
          if (totals_row(initiator_pool[i]) == totals_row(sid))
            clash = 1;
      end while (clash);
      initiator_pool.push_back(sid);
      return sid;
    endfunction

    // Another S_ID on a given totals row
    function logic [23:0] sid_on_row(logic [7:0] row, logic [23:0] other = 24'd0);
      logic [23:0] sid;
      do
        sid = 24'($urandom());
      while (totals_row(sid) != row || sid == 24'd0 || sid == other || sid[23:8] == 16'hFFFF);
      return sid;
    endfunction

    function bit row_in_pool(logic [23:0] sid);
      foreach (initiator_pool[i])
        if (totals_row(initiator_pool[i]) == totals_row(sid))
          return 1;
      return 0;
    endfunction

    // Two S_IDs on free totals rows, each the complement of the other
    function void complement_pair(logic [15:0] high, output logic [23:0] first, output logic [23:0] second);
      for (int low = 0; low < 256; low++) begin
        first = {high, 8'(low)};
        second = ~first;
        if (!row_in_pool(first) && !row_in_pool(second) && totals_row(first) != totals_row(second)) begin
          initiator_pool.push_back(first);
          initiator_pool.push_back(second);
          return;
        end
      end
      fail($sformatf("bench: no free totals rows for S_IDs %04hxx", high));
    endfunction

    function void make_initiators(int count);
      initiator_pool.delete();
      for (int i = 0; i < count; i++)
        void'(fresh_sid());
    endfunction

    function void start_random_port(int p, bit slow);
      strip_port_driver d;
      int               base;
      d = drivers[p];
      d.initiators.delete();
      d.targets.delete();
      d.exchanges.delete();
      base = $urandom_range(initiator_pool.size() - 1);
      for (int i = 0; i < (slow ? 3 : 5); i++)
        d.initiators.push_back(initiator_pool[(base + i * 3) % initiator_pool.size()]);
      for (int i = 0; i < 4; i++)
        d.targets.push_back(24'h0A0000 + 24'(p * 16 + i));
      d.stopping = 0;
      d.stall_left = 0;
      if (slow) begin
        d.send_percent = 60;
        d.rrdy_percent = 25;
        d.stall_per_mille = 6;
        d.stall_min = 40;
        d.stall_span = 300;
      end else begin
        d.send_percent = 90;
        d.rrdy_percent = 70;
        d.stall_per_mille = 1;
        d.stall_min = 4;
        d.stall_span = 20;
      end
      d.random_mode = 1;
    endfunction

    function bit all_idle();
      for (int p = 0; p < PORTS; p++)
        if (!drivers[p].idle())
          return 0;
      return 1;
    endfunction
  endclass

endpackage
