// ============================================================================
// pg_traffic_tests.sv -- event, exchange, totals and candidate runs
// ============================================================================

module pg_traffic_tests
  import sdd_port_group_ref_pkg::*;
  import pg_credit_pkg::*;
  import pg_report_pkg::*;
();

  task automatic wait_port(input int p);
    while (!u_port.port_done(p))
      u_ctl.cycles(1);
  endtask

  task automatic wait_ports();
    for (int p = 0; p < 4; p++)
      wait_port(p);
    u_ctl.cycles(12);
  endtask

  task automatic check_evictions(input int expected);
    if (evictions != 32'(expected))
      fail($sformatf("bench setup: model has %0d evictions where the run planned %0d", evictions, expected));
    u_ctl.check_reg(ADDR_EVICTIONS);
  endtask

  // ==========================================================================
  // workload: four ports, random exchanges and credit behaviour
  // ==========================================================================

  task automatic workload(input int kcycles);
    int bb [4];
    int figure;
    bb = '{8, 12, 16, 10};
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd2);
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd0);
    u_ctl.write_reg(ADDR_ALARM_THRESHOLD + 0, 32'd150);
    u_ctl.write_reg(ADDR_ALARM_THRESHOLD + 1, 32'd250);
    u_ctl.write_reg(ADDR_ALARM_THRESHOLD + 2, 32'd100);
    u_ctl.write_reg(ADDR_ALARM_THRESHOLD + 3, 32'd300);
    for (int p = 0; p < 4; p++)
      u_ctl.open_port(p, bb[p]);

    // Port 0 never stalls and always has a frame to offer, so that the
    // intake figure measures the partition rather than the ports
    u_port.stall_enable[0] = 0;
    u_port.send_percent[0] = 100;
    u_port.delay_max[0] = 6;
    for (int p = 0; p < 4; p++)
      u_port.start_auto(p, bb[p]);
    u_ctl.cycles(2000);

    // Steady state, with register reads crossing the traffic
    u_mon.start_window();
    for (int k = 0; k < kcycles; k++) begin
      if (k % 8 == 3)
        u_ring.read_check(ADDR_ID, PARTITION_ID);
      else if (k % 8 == 7)
        u_ctl.check_reg(ADDR_TOTAL_THRESHOLD);
      else
        u_ctl.cycles(1000);
    end
    figure = u_mon.stop_window();
    $display("FIGURE events_per_kcycle %0d", figure);
    if (figure < 500)
      fail($sformatf("sustained intake %0d events per 1000 cycles, below 500", figure));

    for (int p = 0; p < 4; p++)
      u_port.stop_auto(p);
    u_ctl.drain();
    u_ctl.check_all_regs();
    $display("workload: %0d events, %0d candidates, %0d evictions, longest slot wait %0d edges",
             u_mon.accepted_total, u_mon.candidates_seen, evictions, u_mon.max_wait);
  endtask

  // ==========================================================================
  // four_ports: simultaneous frames, slots and fairness
  // ==========================================================================

  task automatic check_slots(input int expected_count);
    int count;
    count = u_mon.accepted_log.size();
    if (count != expected_count)
      fail($sformatf("%0d events accepted, expected %0d", count, expected_count));
    for (int i = 1; i < count; i++)
      if (u_mon.accepted_log[i].accepted - u_mon.accepted_log[i - 1].accepted != 2)
        fail($sformatf("events of one burst accepted %0d edges apart, expected consecutive slots",
                       u_mon.accepted_log[i].accepted - u_mon.accepted_log[i - 1].accepted));
  endtask

  task automatic four_ports();
    int          mask;
    int          frames;
    int          expected;
    int          counts [4];
    int          low;
    int          high;
    logic [63:0] key;

    for (int p = 0; p < 4; p++)
      u_ctl.open_port(p, 12);

    // Every port, or a random set, presents frames in one cycle
    for (int round = 0; round < 16; round++) begin
      mask = (round < 4) ? 4'hF : 1 + int'(u_port.random(15));
      frames = (round % 4 == 1) ? 2 : (round % 4 == 3) ? 3 : 1;
      expected = 0;
      u_mon.clear_log();
      for (int p = 0; p < 4; p++) begin
        if ((mask >> p) & 1) begin
          key = make_key(24'h20_0000 + 24'(p), 24'h0F_0000 + 24'(round), 16'(round * 4));
          u_port.push_cycle(p, 0, frames, frames, key, key + 64'd1, key + 64'd2);
          expected += frames;
        end
      end
      u_ctl.cycles(2 * expected + 12);
      check_slots(expected);
      for (int p = 0; p < 4; p++)
        if ((mask >> p) & 1)
          u_port.rrdy(p, frames);
      wait_ports();
    end

    // All four busy: each gets every fourth slot
    for (int p = 0; p < 4; p++) begin
      u_port.stall_enable[p] = 0;
      u_port.send_percent[p] = 100;
      u_port.start_auto(p, 12);
    end
    u_ctl.cycles(100);
    for (int p = 0; p < 4; p++)
      counts[p] = u_mon.accepted_port[p];
    u_mon.start_window();
    u_ctl.cycles(1200);
    if (u_mon.stop_window() < 500)
      fail("four busy ports left slots unused");
    low = 1 << 30;
    high = 0;
    for (int p = 0; p < 4; p++) begin
      counts[p] = u_mon.accepted_port[p] - counts[p];
      low = (counts[p] < low) ? counts[p] : low;
      high = (counts[p] > high) ? counts[p] : high;
    end
    if (high - low > 1)
      fail($sformatf("unfair slots over 1200 cycles: %0d %0d %0d %0d", counts[0], counts[1],
                     counts[2], counts[3]));
    for (int p = 0; p < 4; p++)
      u_port.stop_auto(p);
    wait_ports();
    u_port.wait_done();

    // One busy port uses every slot
    u_port.start_auto(2, 12);
    u_ctl.cycles(50);
    u_mon.clear_log();
    u_ctl.cycles(800);
    u_port.stop_auto(2);
    for (int i = 1; i < u_mon.accepted_log.size(); i++)
      if (u_mon.accepted_log[i].accepted - u_mon.accepted_log[i - 1].accepted != 2)
        fail("a single busy port did not get every slot");
    if (u_mon.accepted_log.size() < 390)
      fail($sformatf("a single busy port got %0d slots in 800 cycles", u_mon.accepted_log.size()));
    u_ctl.drain();
    u_ctl.check_all_regs();
  endtask

  // ==========================================================================
  // same_row: bypass, repeated frames, eviction and hit on the new row
  // ==========================================================================

  task automatic same_row();
    logic [63:0] base;
    logic [63:0] set [8];
    logic [63:0] repeated;
    logic [63:0] spare;

    base = make_key(24'h3A_0001, 24'h00_B00B, 16'h0010);
    for (int n = 0; n < 8; n++) begin
      set[n] = colliding_key(base, n + 1);
      for (int w = 0; w < 4; w++)
        if (hash_way(w, set[n]) != hash_way(w, base) || set[n] == base)
          fail($sformatf("bench setup: key %0d does not share the rows of the base key", n));
      for (int m = 0; m < n; m++)
        if (set[m] == set[n])
          fail($sformatf("bench setup: keys %0d and %0d of the set are equal", m, n));
    end
    spare = make_key(24'h3A_0001, 24'h00_0777, 16'h0001);
    repeated = make_key(24'h4B_0002, 24'h00_0ACE, 16'h0002);
    if (hash_totals(repeated[63:40]) == hash_totals(base[63:40]))
      fail("bench setup: initiators share a totals row");

    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd3);
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd13);
    u_ctl.open_port(0, 1);
    u_ctl.open_port(1, 8);
    u_ctl.open_port(2, 1);
    u_ctl.open_port(3, 1);

    // Four frames of one exchange in consecutive slots (row and total bypass)
    u_port.hold[0] = 1;
    u_port.frame_then_zero(0, set[0], 150);
    u_port.frame_then_zero(0, set[0], 160);
    u_port.frame_then_zero(0, set[0], 170);
    u_port.send(0, set[0]);
    wait_port(0);
    u_mon.clear_log();
    u_port.hold[0] = 0;
    u_ctl.cycles(14);
    check_slots(4);
    u_port.rrdy(0, 1);
    wait_ports();
    check_evictions(0);

    // Fill the other three ways, then evict the least starved row
    u_port.frame_then_zero(2, spare, 100);
    u_port.frame_then_zero(2, set[1], 300);
    u_port.frame_then_zero(2, set[2], 200);
    u_port.frame_then_zero(2, set[3], 50);
    u_port.frame_then_zero(2, set[4], 60);
    wait_ports();
    check_evictions(1);

    // Hit on the new row, then a newcomer that must evict that row
    u_port.frame_then_zero(2, set[4], 400);
    u_port.frame_then_zero(2, set[5], 350);
    wait_ports();
    check_evictions(2);

    // Two newcomers in consecutive slots: the second picks its victim from
    // the first one's new row
    u_port.hold[2] = 1;
    u_port.frame_then_zero(2, set[6], 10);
    u_port.send(2, set[7]);
    wait_port(2);
    u_port.hold[2] = 0;
    u_ctl.cycles(10);
    u_port.rrdy(2, 1);
    wait_ports();
    check_evictions(4);

    // Zero-charge probes: hits leave the count, misses evict
    u_port.send(1, set[6]);
    u_port.rrdy(1, 1);
    wait_ports();
    check_evictions(4);
    u_port.send(1, set[2]);
    u_port.rrdy(1, 1);
    u_port.send(1, set[0]);
    u_port.rrdy(1, 1);
    wait_ports();
    check_evictions(5);

    // Many frames of one exchange, in held groups of four
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd1);
    for (int group = 0; group < 6; group++) begin
      u_port.hold[3] = 1;
      for (int f = 0; f < 3; f++)
        u_port.frame_then_zero(3, repeated, 90 + 37 * f + 11 * group);
      u_port.send(3, repeated);
      wait_port(3);
      u_port.hold[3] = 0;
      u_ctl.cycles(12);
      u_port.rrdy(3, 1);
      wait_ports();
    end

    // The row's frame count saturates at 32,767 and the row still hits
    for (int f = 0; f < 32_800; f++) begin
      u_port.push_cycle(1, 1, 1, 1, repeated, '0, '0);
      u_port.idle(1, 1);
    end
    u_port.frame_then_zero(3, repeated, 150);
    u_port.send(3, repeated);
    wait_ports();
    u_ctl.check_reg(ADDR_EVICTIONS);
    u_ctl.drain();
    u_ctl.check_all_regs();
  endtask

  // ==========================================================================
  // totals_row: two initiators on one row, wear-down, final candidate
  // ==========================================================================

  task automatic totals_row();
    logic [23:0] sid_a;
    logic [23:0] sid_b;
    logic [23:0] sid_c;
    logic [23:0] sid_d;
    logic [23:0] sid_e;
    logic [23:0] sid_f;
    logic [23:0] sid_g;
    logic [23:0] sid_h;

    sid_a = 24'h51_0A0A;
    sid_b = colliding_sid(sid_a, 1);
    sid_c = 24'h62_0B0C;
    sid_d = colliding_sid(sid_c, 3);
    sid_e = 24'h13_5E0E;
    sid_f = colliding_sid(sid_e, 2);
    sid_g = 24'h24_6A1B;
    sid_h = colliding_sid(sid_g, 5);
    if (hash_totals(sid_a) != hash_totals(sid_b) || hash_totals(sid_c) != hash_totals(sid_d) ||
        hash_totals(sid_e) != hash_totals(sid_f) || hash_totals(sid_g) != hash_totals(sid_h) ||
        hash_totals(sid_a) == hash_totals(sid_c) || hash_totals(sid_e) == hash_totals(sid_g) ||
        hash_totals(sid_e) == hash_totals(sid_a) || hash_totals(sid_g) == hash_totals(sid_c) ||
        sid_a == sid_b || sid_c == sid_d || sid_e == sid_f || sid_g == sid_h)
      fail("bench setup: initiator pairs do not share their totals rows");

    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd3);
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd13);
    for (int p = 0; p < 4; p++)
      u_ctl.open_port(p, 1);

    // Resident A reaches 20 units
    for (int f = 0; f < 5; f++)
      u_port.frame_then_zero(0, make_key(sid_a, 24'h00_0A00, 16'(f)), 512);
    u_port.frame_then_zero(0, make_key(sid_a, 24'h00_0A00, 16'd5), 40);
    wait_ports();
    if (total_of(sid_a) != 39'd2560)
      fail($sformatf("bench setup: resident total %0d, planned 2560", total_of(sid_a)));

    // Newcomer B is starved four times and wears A down, then takes the row.
    // With steps of one unit three of the lowered totals change their step
    // index above the threshold, and none sends a candidate.
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd0);
    for (int f = 0; f < 5; f++)
      u_port.frame_then_zero(1, make_key(sid_b, 24'h00_0B00, 16'(f)), 600);
    u_port.frame_then_zero(1, make_key(sid_b, 24'h00_0B00, 16'd5), 30);
    wait_ports();
    u_ctl.check_reg(ADDR_DROPPED_CHARGES);
    if (dropped_charges != 32'd4 || total_of(sid_b) != 39'd600)
      fail("bench setup: wear-down did not go as planned");
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd13);

    // A and B in consecutive slots on their shared row
    u_port.hold[0] = 1;
    u_port.hold[1] = 1;
    u_port.frame_then_zero(0, make_key(sid_a, 24'h00_0A00, 16'd9), 20);
    u_port.frame_then_zero(1, make_key(sid_b, 24'h00_0B00, 16'd9), 20);
    wait_ports();
    u_port.hold[0] = 0;
    u_port.hold[1] = 0;
    wait_ports();

    // Resident C at 7 units, replaced by D's larger charge: final candidate
    // for C, then D's own, in consecutive cycles
    u_port.frame_then_zero(2, make_key(sid_c, 24'h00_0C00, 16'd1), 1000);
    u_port.frame_then_zero(2, make_key(sid_c, 24'h00_0C00, 16'd2), 10);
    u_port.frame_then_zero(3, make_key(sid_d, 24'h00_0D00, 16'd1), 1200);
    u_port.frame_then_zero(3, make_key(sid_d, 24'h00_0D00, 16'd2), 10);
    wait_ports();
    if (total_of(sid_d) != 39'd1200 || total_of(sid_c) != 39'd0)
      fail("bench setup: replacement did not go as planned");

    // A charge equal to the resident's total loses; a resident exactly at
    // the threshold still sends its final candidate
    u_port.frame_then_zero(0, make_key(sid_e, 24'h00_0E00, 16'd1), 700);
    u_port.frame_then_zero(0, make_key(sid_e, 24'h00_0E00, 16'd2), 400);
    u_port.frame_then_zero(0, make_key(sid_g, 24'h00_0E00, 16'd3), 10);
    wait_ports();
    u_port.frame_then_zero(1, make_key(sid_f, 24'h00_0F00, 16'd1), 700);
    u_port.frame_then_zero(1, make_key(sid_f, 24'h00_0F00, 16'd2), 50);
    u_port.frame_then_zero(1, make_key(sid_f, 24'h00_0F00, 16'd3), 401);
    u_port.frame_then_zero(1, make_key(sid_h, 24'h00_0F00, 16'd4), 10);
    wait_ports();
    if (total_of(sid_f) != 39'd50 || total_of(sid_h) != 39'd401)
      fail("bench setup: equal charge and threshold takeover did not go as planned");
    u_ctl.drain();
    u_ctl.check_all_regs();
  endtask

  // ==========================================================================
  // candidates: threshold, steps, full queue with cand_ready low
  // ==========================================================================

  task automatic candidates();
    logic [23:0] sid_x;
    logic [23:0] sid_slow;
    logic [23:0] sid_zero;
    logic [23:0] sid_full [4];
    logic [23:0] sid_pair [2];
    int          made;
    int          accepted;

    sid_x = fresh_sid(24'h7C_0101);
    sid_slow = fresh_sid(24'h7C_0200);
    sid_zero = fresh_sid(24'h7C_0400);
    for (int p = 0; p < 4; p++)
      sid_full[p] = fresh_sid(24'h7C_0300 + 24'(16 * p));
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd2);
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd0);
    for (int p = 0; p < 4; p++)
      u_ctl.open_port(p, 1);

    // Units reach the threshold exactly, then one candidate per unit
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 100);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 100);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 56);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 127);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 1);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 128);
    u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd1), 128);
    wait_ports();

    // Steps of four units
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd2);
    for (int f = 0; f < 12; f++)
      u_port.frame_then_zero(0, make_key(sid_x, 24'h1, 16'd2), 140);
    wait_ports();

    // A threshold of 0 is reached by every total, so only the step counts
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd0);
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd1);
    for (int f = 0; f < 6; f++)
      u_port.frame_then_zero(2, make_key(sid_zero, 24'h4, 16'd1), 100 + 60 * f);
    wait_ports();
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd2);

    // Spine slow: cand_ready toggles while candidates trickle out
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'd0);
    fork
      begin
        for (int f = 0; f < 10; f++)
          u_port.frame_then_zero(1, make_key(sid_slow, 24'h2, 16'(f)), 130 + f);
        wait_port(1);
      end
      begin
        for (int c = 0; c < 1600; c++) begin
          u_ctl.cand_ready = u_port.random(3) != 0;
          u_ctl.cycles(1);
        end
        u_ctl.cand_ready = 1'b1;
      end
    join
    wait_ports();

    // Spine stopped: four candidates wait, the rest are dropped and
    // frame intake goes on at full rate
    u_ctl.cand_ready = 1'b0;
    made = u_mon.candidates_made;
    accepted = u_mon.accepted_total;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 4; f++)
        u_port.frame_then_zero(p, make_key(sid_full[p], 24'h3, 16'(f)), 150 + 10 * f);
    wait_ports();
    u_ctl.cycles(20);
    if (u_mon.candidates_made - made < 8)
      fail("bench setup: too few candidates to fill the queue");
    if (u_mon.accepted_total - accepted != 16)
      fail("frame intake stalled behind the full candidate queue");
    u_ctl.check_reg(ADDR_DROPPED_CANDIDATES);
    u_ctl.cand_ready = 1'b1;
    u_ctl.drain();
    u_ctl.check_all_regs();

    // Drop counts past 4096. With a threshold of 0 every takeover sends a
    // final candidate, and two initiators on one row take it in turn, each
    // after a lost charge that wears the other down to 0.
    sid_pair[0] = fresh_sid(24'h7D_0000);
    sid_pair[1] = colliding_sid(sid_pair[0], 1);
    if (hash_totals(sid_pair[0]) != hash_totals(sid_pair[1]) || sid_pair[0] == sid_pair[1])
      fail("bench setup: initiator pair does not share its totals row");
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'd0);
    u_ctl.cand_ready = 1'b0;
    u_port.frame_then_zero(0, make_key(sid_x, 24'h5, 16'd0), 1);
    u_port.frame_then_zero(0, make_key(sid_pair[0], 24'h5, 16'd1), 1);
    for (int f = 0; f < 4 * 2110; f++)
      u_port.frame_then_zero(0, make_key(sid_pair[((f + 2) / 2) % 2], 24'h5, 16'(f)), 1);
    wait_ports();
    u_ctl.check_reg(ADDR_DROPPED_CANDIDATES);
    u_ctl.check_reg(ADDR_DROPPED_CHARGES);
    if (u_mon.dropped_candidates < 32'd4200)
      fail("bench setup: too few candidates dropped");
    u_ctl.cand_ready = 1'b1;
    u_ctl.drain();
    u_ctl.check_all_regs();
    $display("candidates: %0d made, %0d delivered, %0d dropped", u_mon.candidates_made,
             u_mon.candidates_seen, u_mon.dropped_candidates);
  endtask

  // ==========================================================================
  // threshold_write: TOTAL_THRESHOLD written under an event in the totals
  // ==========================================================================

  localparam int SWEEP_FIRST = 70;
  localparam int SWEEP_LAST  = 86;

  // Ring edge of a request's last beat, and the core edges seen by the ring
  // edge after it. In RTL simulation the node performs the access at the
  // third core edge after that ring edge.
  int     ring_beats = 0;
  bit     last_beat_seen = 0;
  longint decide_edges = -1;

  always @(posedge sdd_port_group_tb.ring_clk) begin
    if (last_beat_seen)
      decide_edges = core_edges;
    last_beat_seen = 0;
    if (sdd_port_group_tb.ring_in_valid === 1'b1) begin
      ring_beats++;
      if (ring_beats == 7)
        last_beat_seen = 1;
    end else begin
      ring_beats = 0;
    end
  end

  // Candidate count of one event under a given threshold
  function automatic int crossings_under(input logic [31:0] threshold, input logic [38:0] old_total,
                                         input logic [38:0] new_total);
    logic [31:0] saved;
    int          result;
    saved = total_threshold;
    total_threshold = threshold;
    result = crossing(old_total, new_total) ? 1 : 0;
    total_threshold = saved;
    return result;
  endfunction

  // Each trial presents one frame of sid_x, carrying test_charge, at a
  // sweep of core cycles after the write of the new threshold starts, from
  // two ring edges in turn so that both slot phases meet the write. Its
  // outcome must be the same under both values, so the monitor's check
  // against the model holds whichever value the event sees. Between trials
  // sid_x gets build_next cycles through the port's next frame.
  task automatic threshold_sweep(input int step, input int old_threshold, input int new_threshold,
                                 input int build_first, input int build_next, input int test_charge,
                                 input bit candidate_planned, ref int offsets [int]);
    int          delay;
    int          reached [int];
    logic [23:0] sid_x;
    logic [23:0] sid_scratch;
    logic [38:0] total_before;
    logic [38:0] total_after;
    int          build;
    int          planned;
    int          offset;
    int          accepted_edge;

    sid_x = fresh_sid(24'h6E_1000 + 24'(step * 256));
    sid_scratch = fresh_sid(24'h6E_8000 + 24'(step * 256));
    u_ctl.write_reg(ADDR_STEP_LOG2, 32'(step));
    u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'(old_threshold));

    for (int trial = 0; trial < 2 * (SWEEP_LAST - SWEEP_FIRST + 1); trial++) begin
      delay = SWEEP_FIRST + trial / 2;
      build = (trial == 0) ? build_first : build_next;

      // End the running interval on a scratch initiator, then load sid_x and
      // leave test_charge pending
      u_port.rrdy(0, 1);
      if (build > 0) begin
        u_port.frame_then_zero(0, make_key(sid_scratch, 24'h00_5C00, 16'(delay)), build);
        u_port.frame_then_zero(0, make_key(sid_x, 24'h00_5C01, 16'(delay)), test_charge);
      end else begin
        u_port.frame_then_zero(0, make_key(sid_scratch, 24'h00_5C00, 16'(delay)), test_charge);
      end
      u_port.wait_done();
      u_ctl.cycles(12);

      total_before = total_of(sid_x);
      total_after = add_total(total_before, 32'(test_charge));
      planned = crossings_under(32'(old_threshold), total_before, total_after);
      if (planned != crossings_under(32'(new_threshold), total_before, total_after) || planned != int'(candidate_planned))
        fail($sformatf("bench setup: total %0d to %0d crosses differently under thresholds %0d and %0d",
                       total_before, total_after, old_threshold, new_threshold));

      // Write and frame start at one ring edge
      repeat (1 + trial % 2)
        @(negedge sdd_port_group_tb.ring_clk);
      decide_edges = -1;
      u_mon.clear_log();
      fork
        u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'(new_threshold));
        begin
          u_port.idle(0, delay);
          u_port.send(0, make_key(sid_x, 24'h00_5C01, 16'(delay)));
          u_port.wait_done();
        end
      join
      u_ctl.cycles(12);

      accepted_edge = -1;
      foreach (u_mon.accepted_log[i])
        if (u_mon.accepted_log[i].key[63:40] == sid_x)
          accepted_edge = int'(u_mon.accepted_log[i].accepted);
      if (accepted_edge < 0 || decide_edges < 0) begin
        fail($sformatf("threshold sweep: frame or write not seen (delay %0d)", delay));
      end else begin
        offset = int'(decide_edges) + 3 - accepted_edge;
        offsets[offset] = offsets.exists(offset) ? offsets[offset] + 1 : 1;
        reached[offset] = 1;
      end
      u_ctl.write_reg(ADDR_TOTAL_THRESHOLD, 32'(old_threshold));
    end
    u_ctl.drain();
    u_ctl.check_reg(ADDR_TOTAL_THRESHOLD);

    // The write lands between the event's stage-3 and stage-4 edges when the
    // node performs it at E0+3, which is offset 3 if it takes the third core
    // edge after the decision and offset 2 if it takes the fourth
    if (!reached.exists(2) || !reached.exists(3))
      fail($sformatf("threshold sweep with STEP_LOG2 %0d never wrote at the event's stage-3 edge", step));
  endtask

  task automatic threshold_write();
    int    offsets [int];
    string seen;

    u_ctl.open_port(0, 1);

    // Spurious step change, then lost crossing
    threshold_sweep(0, 0, 2, 2342, 0, 1, 0, offsets);
    threshold_sweep(1, 0, 2, 639, 255, 1, 0, offsets);
    threshold_sweep(2, 4, 0, 400, 392, 120, 1, offsets);

    seen = "";
    foreach (offsets[k])
      seen = {seen, $sformatf(" %0d:%0d", k, offsets[k])};
    $display("threshold_write: write edge minus acceptance edge (count):%s", seen);
    u_ctl.drain();
    u_ctl.check_all_regs();
  endtask

endmodule
