// Test sequences of the pixel packer testbench, included in its module

// Full tile, four layers, eight quads a cycle, 48-cycle shader round trip.
// The shader buffer is 16 beats: the credit loop (pick, four cycles to the
// port, one to return the credit) is about six cycles at one beat a cycle,
// so 16 credits never limit the rate and leave room for either reading of
// when a returned credit counts.
task automatic test_workload();
  logic [15:0] ident;
  int first_edge;
  int last_edge;
  int rate;
  max_cycles = 8000;
  shader_depth = 16;
  shader_delay_min = 48;
  shader_delay_max = 48;
  shader_from_arrival = 1'b1;
  shader_consume_percent = 100;
  shader_mask_mode = 0;
  start_bench();

  for (int layer = 0; layer < 4; layer++)
    for (int index = 0; index < POSITIONS; index++)
      offer_q.push_back(make_desc(morton(index), 4'hf, 10'd5, 24'(layer * POSITIONS + index + 1)));
  quad_mode = 1;
  wait_drain(6000);

  if (delivered != 4 * POSITIONS)
    fail($sformatf("%0d quads delivered, expected %0d", delivered, 4 * POSITIONS));
  else begin
    // Steady part: from the 512th to the 3584th quad delivered, which leaves
    // out the pipeline's fill and the last wave's timeout at the end.
    first_edge = delivery_edge[511];
    last_edge = delivery_edge[3583];
    rate = (3583 - 511) * 1000 / (last_edge - first_edge);
    $display("FIGURE quads_per_kcycle %0d", rate);
    $display("steady window: edges %0d to %0d, first quad accepted at %0d, last delivered at %0d",
             first_edge, last_edge, q[0].accept, delivery_edge[delivery_edge.size() - 1]);
    if (rate < 750 * L)
      note($sformatf("rate %0d is below the goal of %0d", rate, 750 * L));
  end

  reg_read(REG_IDENT, ident);
  if (ident[15:8] !== 8'h01 || int'(ident[7:0]) != $bits(rd_slot_valid))
    fail($sformatf("IDENT %04h does not match a beat of %0d slots", ident, $bits(rd_slot_valid)));
  $display("FIGURE beat_quads %0d", $bits(rd_slot_valid));
  check_counters("after the workload");
endtask

// Random traffic with back-pressure, credit stalls and write-backs in any order
task automatic test_random();
  int timeouts[7] = '{1, 2, 3, 5, 8, 13, 32};
  // Between them the codes differ in every bit of the state field.
  int state_codes[4] = '{10'h155, 10'h2aa, 10'h3c3, 10'h03c};
  int hold_left;
  max_cycles = 60000;
  shader_depth = random_chance(50) ? 1 + random_below(4) : 10 + random_below(24);
  shader_consume_percent = 40 + random_below(61);
  shader_delay_min = 1;
  shader_delay_max = 20 + random_below(60);
  shader_from_arrival = 1'b0;
  shader_random_order = 1'b1;
  shader_mask_mode = 1;
  credit_percent = 50 + random_below(51);
  tile_rsp_ready_percent = 30 + random_below(71);
  $display("shader depth %0d consume %0d%% delay up to %0d, credits %0d%%, response ready %0d%%",
           shader_depth, shader_consume_percent, shader_delay_max, credit_percent,
           tile_rsp_ready_percent);
  start_bench();
  set_timeout(timeouts[random_below(7)]);
  $display("TIMEOUT %0d", tmo_hi);

  for (int phase = 0; phase < 14; phase++) begin
    int base_x;
    int base_y;
    int state;
    int guard;
    int crowded;
    logic [9:0] few[8];
    crowded = phase >= 8;
    base_x = random_below(29);
    base_y = random_below(29);
    state = state_codes[random_below(4)];
    // Crowded phases, after the first eight, put 160 quads on eight positions
    // and change the state at every other quad, so the window fills with
    // same-position quads of different states behind credit stalls. The
    // positions are a 4x2 block in even phases and drawn from the whole tile
    // in odd ones.
    if (crowded) begin
      foreach (few[i])
        if (phase % 2 == 0)
          few[i] = {5'(base_y + i / 4), 5'(base_x + i % 4)};
        else
          few[i] = 10'(random_next());
      for (int index = 0; index < 160; index++) begin
        if (random_chance(50))
          state = state_codes[random_below(4)];
        offer_q.push_back(crowded_quad(few[random_below(8)], state));
      end
    end else begin
      for (int index = 0; index < 400; index++) begin
        if (random_chance(8))
          state = state_codes[random_below(4)];
        offer_q.push_back(random_quad(base_x, base_y, state));
      end
    end
    quad_mode = 2;
    quad_idle_percent = random_below(60);
    hold_left = 0;
    guard = 0;
    while (offer_q.size() > 0 && guard < 6000) begin
      guard++;
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0)
          credit_hold = 1'b0;
      end else if (random_chance(crowded ? 4 : 1)) begin
        credit_hold = 1'b1;
        hold_left = 10 + random_below(80);
      end
      if (phase % 2 == 1 && random_chance(3)) begin
        treq_t request;
        request.store = random_chance(50);
        request.pos = {5'((base_y + random_below(4)) % 32), 5'((base_x + random_below(4)) % 32)};
        request.data = random_row();
        tile_q.push_back(request);
      end
      if (random_chance(1) && allocated_waves() < 16 && wb_directed.size() == 0)
        schedule_raw_wb(cycle + 2, 31, random_below(16), L'(random_next()) | 1);
      @(tick_done);
    end
    credit_hold = 1'b0;
    wait_drain(8000);
    check_counters($sformatf("after phase %0d", phase));
  end
endtask

function automatic void find_beats(int from_edge, ref logged_t found[$]);
  found.delete();
  foreach (beat_log[i])
    if (beat_log[i].at_edge >= from_edge)
      found.push_back(beat_log[i]);
endfunction

function automatic string beats_text(ref logged_t found[$]);
  string text;
  text = "";
  foreach (found[i])
    text = {text, $sformatf(" [at_edge %0d wave %0d lane %0d last %0d slots %0d]", found[i].at_edge,
                            found[i].wave, found[i].lane, found[i].last, found[i].slots)};
  return text;
endfunction

// Beats of one wave against their expected slot counts
function automatic bit wave_beats_match(ref logged_t found[$], ref int expected_slots[$]);
  int lane;
  if (found.size() < expected_slots.size())
    return 1'b0;
  lane = 0;
  foreach (expected_slots[i]) begin
    if (found[i].slots != expected_slots[i] || found[i].lane != lane || found[i].wave != found[0].wave
        || found[i].last != (i == expected_slots.size() - 1))
      return 1'b0;
    lane += expected_slots[i];
  end
  return 1'b1;
endfunction

// Hold the returned credits and send lone quads of one state until the block
// has no credit left. Quads offered next then stay in the window until the
// credits are let go. One state keeps a closing beat from taking the last
// credit ahead of a waiting quad.
task automatic spend_credits(logic [4:0] row, int state, int primitive_base);
  int sent;
  credit_hold = 1'b1;
  sent = 0;
  wait_cycles(8);
  while (credits_total - m_beats > 0 && sent < 32) begin
    send_quads_at(cycle + 2, '{quad(sent, int'(row), state, primitive_base + sent)});
    wait_picked(primitive_base + sent, 40);
    wait_cycles(8);
    sent++;
  end
  if (credits_total - m_beats != 0)
    fail($sformatf("%0d credits left after %0d lone quads", credits_total - m_beats, sent));
endtask

// Wait until the quad at place seq of arrival order has been picked
task automatic wait_seq_picked(int seq, int limit);
  repeat (limit) begin
    if (seq < q.size() && q[seq].beat >= 0)
      return;
    @(tick_done);
  end
  fail($sformatf("quad %0d not delivered", seq));
endtask

// One credit, sent in the next cycle
task automatic grant_credit();
  if (credit_owed == 0)
    fail("no credit owed to grant");
  credit_hold = 1'b0;
  @(tick_done);
  credit_hold = 1'b1;
endtask

// Same-state bit of one window pair, set as entry second is written from
// pin slot `slot` while entry first waits. The window is filled in entry order
// with the holes (entries 0 to slot - 1, one state), older fillers behind the
// holes' positions, entry first and younger fillers of a third state. One
// credit at a time picks the holes alone and keeps the holes' write-backs, so
// the next quads go to the holes and to entry second. The wave then opens on
// entry first, and takes entry second in its first beat exactly when the two
// share a state. For slot 0 there is one hole, entry 0, refilled a few cycles
// before entry second is written alone.
task automatic same_state_pair(int first, int second, int slot, bit same, int primitive_base);
  localparam int HOLE_STATE = 30;
  localparam int FIRST_STATE = 31;
  localparam int OTHER_STATE = 32;
  localparam int FILLER_STATE = 33;
  int used[8];
  logic [9:0] hole_position[8];
  logic [47:0] descs[$];
  int base;
  int credits_given;
  bit holes_picked;
  int holes;
  holes = (slot == 0) ? 1 : slot;

  // Credits used up, with quads of one state in row 31
  credit_hold = 1'b1;
  wait_cycles(8);
  while (credits_total - m_beats > 0) begin
    base = q.size();
    send_quads_at(cycle + 2, '{quad(base % 8, 31, 20, primitive_base + 60)});
    wait_seq_picked(base, 40);
    wait_cycles(8);
  end

  // Entries 0 to second - 1
  foreach (used[bank])
    used[bank] = 0;
  shader_hold = 1'b1;
  base = q.size();
  for (int entry = 0; entry < second; entry++) begin
    logic [9:0] position;
    int state;
    int bank;
    if (entry < holes) begin
      bank = (entry + 2) % 8;
      hole_position[entry] = position_in_bank(bank, used[bank]++);
      position = hole_position[entry];
      state = HOLE_STATE;
    end else if (entry < first) begin
      position = hole_position[(entry - holes) % holes];
      state = FILLER_STATE;
    end else if (entry == first) begin
      position = position_in_bank(0, used[0]++);
      state = FIRST_STATE;
    end else begin
      bank = entry % 8;
      position = position_in_bank(bank, used[bank]++);
      state = FILLER_STATE;
    end
    offer_q.push_back(make_desc(position, 4'hf, state[9:0], 24'(primitive_base + entry)));
  end
  quad_mode = 1;
  wait_cycles(8);
  if (offer_q.size() != 0 || q.size() != base + second)
    fail("pair fill not taken in while the credits were held");

  // Holes picked, one credit at a time
  credits_given = 0;
  holes_picked = 1'b0;
  while (!holes_picked && credits_given < 8) begin
    grant_credit();
    credits_given++;
    wait_cycles(10);
    holes_picked = 1'b1;
    for (int entry = 0; entry < holes; entry++)
      if (q[base + entry].beat < 0)
        holes_picked = 1'b0;
  end
  if (!holes_picked || credits_total - m_beats != 0 || q[base + first].beat >= 0)
    fail($sformatf("pair (%0d, %0d): the holes were not picked alone", first, second));

  // The holes refilled and entry second written from its slot
  for (int index = 0; index < holes; index++)
    descs.push_back(make_desc(hole_position[index], 4'hf, FILLER_STATE, 24'(primitive_base + 40 + index)));
  if (slot == 0) begin
    send_quads_at(cycle + 2, descs);
    wait_cycles(4);
    descs.delete();
  end
  descs.push_back(make_desc(position_in_bank(1, used[1]++), 4'hf, same ? FIRST_STATE : OTHER_STATE,
                            24'(primitive_base + 40 + holes)));
  send_quads_at(cycle + 2, descs);
  wait_cycles(4);

  credit_hold = 1'b0;
  wait_cycles(30);
  if (q[base + first].beat < 0 || (q[base + second + holes].beat == q[base + first].beat) != same) begin
    string outcome;
    outcome = same ? "missing from" : "taken into";
    fail($sformatf("pair (%0d, %0d) from slot %0d: entry %0d %s the first beat of entry %0d's wave",
                   first, second, slot, second, outcome, first));
  end
  shader_hold = 1'b0;
  release_held(0);
  wait_drain(3000);
endtask

// Closing rules and timeouts
task automatic test_close();
  logged_t found[$];
  int start;
  int primitive_id;
  int edge_first;
  int edge_close;
  int timeouts[6] = '{0, 1, 2, 7, 32, 100};
  int expected_slots[$];
  logic [15:0] value;
  max_cycles = 14000;
  // Three credits, so that a few beats use them all
  shader_depth = 3;
  shader_delay_min = 10;
  shader_delay_max = 10;
  start_bench();

  // State change closes with an empty beat
  start = cycle;
  send_quads_at(cycle + 2, '{quad(0, 0, 1, 101), quad(1, 0, 1, 102), quad(2, 0, 2, 103)});
  wait_drain(400);
  find_beats(start, found);
  if (found.size() != 4 || found[0].slots != 2 || found[0].last || found[1].slots != 0
      || !found[1].last || found[1].lane != 2 || found[1].wave != found[0].wave
      || found[2].slots != 1 || found[2].wave == found[0].wave || found[3].slots != 0
      || found[3].lane != 1)
    fail({"state change beats:", beats_text(found)});

  // Sixteen lanes close with rd_last on the last full beat and no empty beat
  start = cycle;
  send_quads_at(cycle + 2, '{quad(0, 0, 3, 110), quad(1, 0, 3, 111), quad(2, 0, 3, 112),
                             quad(3, 0, 3, 113), quad(4, 0, 3, 114), quad(5, 0, 3, 115),
                             quad(6, 0, 3, 116), quad(7, 0, 3, 117)});
  send_quads_at(cycle + 3, '{quad(0, 1, 3, 118), quad(1, 1, 3, 119), quad(2, 1, 3, 120),
                             quad(3, 1, 3, 121), quad(4, 1, 3, 122), quad(5, 1, 3, 123),
                             quad(6, 1, 3, 124), quad(7, 1, 3, 125)});
  wait_drain(400);
  find_beats(start, found);
  expected_slots.delete();
  for (int lanes = 0; lanes < WAVE_LANES; lanes += L)
    expected_slots.push_back(L);
  if (!wave_beats_match(found, expected_slots) || found.size() != expected_slots.size())
    fail({"sixteen-lane wave beats:", beats_text(found)});

  // Lane limit: 6 in beats of L, then beats of L up to the last 2 of the wave
  start = cycle;
  send_quads_at(cycle + 2, '{quad(8, 2, 4, 130), quad(9, 2, 4, 131), quad(10, 2, 4, 132),
                             quad(11, 2, 4, 133), quad(12, 2, 4, 134), quad(13, 2, 4, 135)});
  send_quads_at(cycle + 6, '{quad(16, 3, 4, 136), quad(17, 3, 4, 137), quad(18, 3, 4, 138),
                             quad(19, 3, 4, 139), quad(20, 3, 4, 140), quad(21, 3, 4, 141),
                             quad(22, 3, 4, 142), quad(23, 3, 4, 143)});
  send_quads_at(cycle + 7, '{quad(24, 4, 4, 144), quad(25, 4, 4, 145), quad(26, 4, 4, 146),
                             quad(27, 4, 4, 147)});
  wait_drain(400);
  find_beats(start, found);
  expected_slots.delete();
  for (int lanes = 0; lanes < 6; lanes += L)
    expected_slots.push_back((6 - lanes < L) ? 6 - lanes : L);
  for (int lanes = 6; lanes < WAVE_LANES; lanes += L)
    expected_slots.push_back((WAVE_LANES - lanes < L) ? WAVE_LANES - lanes : L);
  if (!wave_beats_match(found, expected_slots) || found.size() < expected_slots.size() + 1)
    fail({"lane limit beats:", beats_text(found)});

  // Window holds quads and none is eligible
  start = cycle;
  send_quads_at(cycle + 2, '{quad(5, 5, 6, 150), quad(5, 5, 6, 151)});
  wait_drain(400);
  find_beats(start, found);
  if (found.size() != 4 || found[0].slots != 1 || found[1].slots != 0 || found[1].at_edge != found[0].at_edge + 1
      || found[2].slots != 1 || found[3].slots != 0)
    fail({"blocked window beats:", beats_text(found)});

  // Timeouts, exact: the closing beat comes TIMEOUT + 1 cycles after the last beat with quads
  foreach (timeouts[i]) begin
    int expected;
    set_timeout(timeouts[i]);
    start = cycle;
    send_quads_at(cycle + 2, '{quad(9, 9, 7, 200 + i)});
    wait_drain(500);
    find_beats(start, found);
    expected = (timeouts[i] < 1 ? 1 : timeouts[i]) + 1;
    if (found.size() != 2 || found[1].slots != 0 || found[1].at_edge - found[0].at_edge != expected)
      fail($sformatf("TIMEOUT %0d: expected the closing beat %0d cycles after the quad beat:%s",
                     timeouts[i], expected, beats_text(found)));
    else
      $display("TIMEOUT %0d: closing beat %0d cycles after the last beat with quads", timeouts[i],
               found[1].at_edge - found[0].at_edge);
  end

  // Timeout counted with no credit: credits run out, the close waits for the next credit
  set_timeout(4);
  start = cycle;
  credit_hold = 1'b1;
  shader_consume_percent = 0;
  for (int index = 0; index < 16; index++)
    offer_q.push_back(quad(index, 12, 8 + index % 2, 300 + index));
  quad_mode = 2;
  quad_idle_percent = 0;
  wait_cycles(120);
  if (stall_min == 0)
    fail("no credit stall with quads waiting and no credit");
  shader_consume_percent = 100;
  credit_hold = 1'b0;
  wait_drain(800);
  reg_read(REG_CREDIT_STALLS, value);
  $display("CREDIT_STALLS %0d, expected %0d to %0d", value, stall_min, stall_max);

  // STATUS bit 1 while a wave is open, bit 0 when idle
  set_timeout(1000);
  shader_hold = 1'b1;
  send_quads_at(cycle + 2, '{quad(3, 7, 9, 400)});
  wait_picked(400, 50);
  wait_cycles(10);
  reg_expect(REG_STATUS, 16'h0002, "STATUS with an open wave and a quad in flight");
  reg_expect(REG_FREE_WAVES, 16'd31, "FREE_WAVES with one wave");
  shader_hold = 1'b0;
  release_held(0);
  wait_cycles(20);
  reg_expect(REG_STATUS, 16'h0003, "STATUS idle with an open wave");
  reg_expect(REG_FREE_WAVES, 16'd31, "FREE_WAVES with an open wave written back");
  set_timeout(1);
  wait_drain(200);
  reg_expect(REG_STATUS, 16'h0001, "STATUS idle with no wave");

  // A full window released at once. In each round only the quads of one slot in
  // the second and fourth group of eight have the second state, and both are in
  // one bank, so a beat of that state can take only the older one.
  for (int slot = 0; slot < 8; slot++) begin
    spend_credits(5'd31, 20, 600 + 40 * slot);
    for (int group = 0; group < 4; group++)
      for (int index = 0; index < 8; index++) begin
        int primitive_id;
        primitive_id = 1000 + 32 * slot + 8 * group + index;
        if (index == slot && group % 2 == 1)
          offer_q.push_back(quad(index, 8 * (group + 1) / 2, 12, primitive_id));
        else
          offer_q.push_back(quad(index, group, 11, primitive_id));
      end
    quad_mode = 1;
    wait_cycles(12);
    if (offer_q.size() != 0)
      fail("full window not taken in while the credits were held");
    credit_hold = 1'b0;
    wait_drain(600);
  end

  // Credit stalls counted as the credits come back one by one can fall on
  // either side of a credit's edge, and the rounds below add many of them,
  // so the counters are checked here as well.
  check_counters("after the full windows of two states");

  // A full window released at once, with the wave's state in the first group
  // of eight and in a younger group, the fourth in the first eight rounds and
  // the third in the last eight, and another state in the groups between. The
  // first group lies in bank 0 and the younger one in banks 1 to 7, so each
  // beat takes one quad of the first group and up to three of the younger.
  // Each quad of the younger group has an older quad of the other state
  // waiting in a bank that its rank must not count, at a slot that moves by
  // one each round, so every quad of the younger group meets every quad of
  // the groups between. Counting it would leave a slot empty or cut a quad.
  for (int round = 0; round < 16; round++) begin
    int young;
    young = (round < 8) ? 3 : 2;
    spend_credits(5'd31, 20, 1300 + 40 * round);
    for (int group = 0; group < 4; group++)
      for (int index = 0; index < 8; index++) begin
        int primitive_id;
        int bank;
        int partner;
        primitive_id = 2000 + 32 * round + 8 * group + index;
        // Between the groups, the bank after that of the younger quad at slot
        // index - round, which neither it nor an older quad of its beat uses
        partner = (index - round + 16) % 8;
        if (group == 0)
          bank = 0;
        else if (group == young)
          bank = 1 + index % 7;
        else
          bank = 1 + (1 + partner % 7) % 7;
        offer_q.push_back(make_desc(position_in_bank(bank, 8 * group + index), 4'hf,
                                    (group == 0 || group == young) ? 10'd21 : 10'd22,
                                    24'(primitive_id)));
      end
    quad_mode = 1;
    wait_cycles(12);
    if (offer_q.size() != 0)
      fail("full window not taken in while the credits were held");
    credit_hold = 1'b0;
    wait_drain(600);
  end
  check_counters("after the full-window rounds of a younger group");

  // Same-state bits of window pairs: pair (1, 20) from slots 0 and 1 in both
  // senses, then every pair of entry 1 and every pair of entry 20 whose held
  // quads fit, from a slot above 0 that moves with the pair
  max_cycles = cycle + 62000;
  same_state_pair(1, 20, 0, 1'b0, 7800);
  same_state_pair(1, 20, 0, 1'b1, 7900);
  same_state_pair(1, 20, 1, 1'b0, 8000);
  same_state_pair(1, 20, 1, 1'b1, 8100);
  for (int second = 2; second < WINDOW_ENTRIES; second++)
    for (int first = 1; first < second; first++) begin
      int low;
      int high;
      low = (second - READY_HELD_LIMIT > 1) ? second - READY_HELD_LIMIT : 1;
      high = (first < 7) ? first : 7;
      if ((first == 1 || second == 20) && low <= high)
        same_state_pair(first, second, low + (first + second) % (high - low + 1), (first + second) % 2 == 1,
                        8200 + 100 * (WINDOW_ENTRIES * first + second));
    end
  check_counters("after the closing tests");
endtask

// Read and write latency in every bank, and tls_idle after a lone quad
task automatic test_latency();
  int accept_edge;
  int beat_index;
  int write_edge;
  int read_latency[8];
  int write_latency[8];
  logic [9:0] pos;
  max_cycles = 12000;
  shader_depth = 16;
  shader_hold = 1'b1;
  start_bench();
  set_timeout(2);

  for (int bank = 0; bank < 8; bank++) begin
    // Read latency
    pos = position_in_bank(bank, 3 + bank);
    release_held(0);
    wait_drain(300);
    if (tls_idle !== 1'b1) fail("block not idle before the lone quad");
    accept_edge = cycle + 2;
    send_quads_at(accept_edge, '{make_desc(pos, 4'hf, 10'd1, 24'(500 + bank))});
    wait_cycles(2);
    if (tls_idle !== 1'b0) fail("tls_idle high in the cycle after a lone quad was accepted");
    wait_cycles(1);
    if (tls_idle !== 1'b0) fail("tls_idle high two cycles after a lone quad was accepted");
    wait_picked(500 + bank, 40);
    beat_index = beat_of_primitive(500 + bank);
    read_latency[bank] = rbeats[beat_index].arrival - accept_edge;
    if (read_latency[bank] != 5)
      fail($sformatf("bank %0d: quad accepted at at_edge %0d loaded rd_ at at_edge %0d, expected +5", bank,
                     accept_edge, rbeats[beat_index].arrival));

    // Write latency: a second quad at the position waits for the first one's write-back
    release_held(0);
    wait_drain(300);
    send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd1, 24'(600 + bank)),
                               make_desc(pos, 4'hf, 10'd1, 24'(700 + bank))});
    wait_picked(600 + bank, 40);
    wait_cycles(12);
    if (beat_of_primitive(700 + bank) >= 0) fail("second quad picked before the first one's write-back");
    write_edge = cycle + 2;
    schedule_wb(beat_of_primitive(600 + bank), write_edge, '1, 1'b0);
    wait_picked(700 + bank, 40);
    beat_index = beat_of_primitive(700 + bank);
    write_latency[bank] = rbeats[beat_index].arrival - write_edge;
    if (write_latency[bank] != 6)
      fail($sformatf("bank %0d: write-back accepted at at_edge %0d, blocked quad loaded rd_ at at_edge %0d, expected +6",
                     bank, write_edge, rbeats[beat_index].arrival));
  end
  for (int bank = 0; bank < 8; bank++)
    $display("bank %0d: read latency %0d (A+5), write latency %0d (W+6)", bank, read_latency[bank],
             write_latency[bank]);
  release_held(0);
  wait_drain(300);
  check_counters("after the latency tests");
endtask

// Ordering between quads, write-backs and dropped write-backs
task automatic test_ordering();
  int first_beat;
  int write_edge;
  int enter_edge;
  int beat_index;
  int wave;
  logic [9:0] pos;
  logic [47:0] group[$];
  int revisit_periods[3] = '{1, 3, 5};
  max_cycles = 14000;
  shader_depth = 16;
  shader_hold = 1'b1;
  start_bench();
  set_timeout(3);

  // A write-back lands on the edge at which a same-position quad enters, and around it
  for (int offset = -2; offset <= 2; offset++) begin
    int picked_edge;
    int expected;
    pos = {5'd6, 5'(offset + 10)};
    release_held(0);
    wait_drain(300);
    send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd2, 24'(800 + offset + 2))});
    wait_picked(800 + offset + 2, 40);
    write_edge = cycle + 4;
    schedule_wb(beat_of_primitive(800 + offset + 2), write_edge, '1, 1'b0);
    // Accepted at W + 1 + offset, so it enters the window at W + 2 + offset.
    enter_edge = write_edge + 2 + offset;
    send_quads_at(enter_edge - 1, '{make_desc(pos, 4'hf, 10'd2, 24'(810 + offset + 2))});
    wait_picked(810 + offset + 2, 60);
    picked_edge = rbeats[beat_of_primitive(810 + offset + 2)].arrival;
    expected = (enter_edge > write_edge + 2 ? enter_edge : write_edge + 2) + 4;
    if (picked_edge != expected)
      fail($sformatf("quad entering at W+%0d loaded rd_ at W+%0d, expected W+%0d", offset + 2,
                     picked_edge - write_edge, expected - write_edge));
  end

  // Two and three quads at one position in the window at once
  release_held(0);
  shader_hold = 1'b0;
  shader_delay_min = 7;
  shader_delay_max = 7;
  wait_drain(300);
  send_quads_at(cycle + 2, '{quad(4, 4, 2, 900), quad(4, 4, 2, 901), quad(5, 4, 2, 902),
                             quad(4, 4, 2, 903)});
  wait_drain(400);
  if (!(q[seq_of_primitive(900)].pick < q[seq_of_primitive(901)].pick
        && q[seq_of_primitive(901)].pick < q[seq_of_primitive(903)].pick))
    fail("quads at one position not picked in rasterizer order");
  if (q[seq_of_primitive(901)].pick < q[seq_of_primitive(900)].wb_edge + 2)
    fail("younger quad picked before the older one's write-back landed");

  // Lone quads coming back to one, three or five positions, each after the block
  // has drained. Every one is picked in its first cycle in the window, whatever
  // position the window's free entries last held.
  foreach (revisit_periods[i])
    for (int index = 0; index < 10; index++) begin
      int primitive_id;
      int accept_edge;
      primitive_id = 3000 + 10 * i + index;
      pos = {5'd12, 5'(index % revisit_periods[i])};
      accept_edge = cycle + 2;
      send_quads_at(accept_edge, '{make_desc(pos, 4'hf, 10'd2, 24'(primitive_id))});
      wait_drain(300);
      beat_index = beat_of_primitive(primitive_id);
      if (beat_index < 0 || rbeats[beat_index].arrival != accept_edge + 5)
        fail($sformatf("lone quad %0d at position %03h, period %0d, not loaded at A+5", index, pos,
                       revisit_periods[i]));
    end

  // Two quads at one position on consecutive edges, the first picked in its first
  // cycle. A third quad elsewhere moves the next pair three entries on in the
  // window's rotation, so over eight rounds the pair starts in every column.
  for (int round = 0; round < 8; round++) begin
    int first_id;
    first_id = 3100 + 3 * round;
    pos = {5'd14, 5'(round)};
    send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd2, 24'(first_id))});
    send_quads_at(cycle + 3, '{make_desc(pos, 4'hf, 10'd2, 24'(first_id + 1))});
    send_quads_at(cycle + 4, '{make_desc({5'd15, 5'(round)}, 4'hf, 10'd2, 24'(first_id + 2))});
    wait_drain(300);
    if (q[seq_of_primitive(first_id + 1)].pick < q[seq_of_primitive(first_id)].wb_edge + 2)
      fail($sformatf("round %0d: second quad at %03h picked before the first one's write-back landed",
                     round, pos));
  end

  // Overdraw of one 2x2 block: 64 quads over four positions
  for (int layer = 0; layer < 16; layer++)
    for (int index = 0; index < 4; index++)
      offer_q.push_back(quad(16 + index % 2, 20 + index / 2, 3, 1000 + layer * 4 + index));
  shader_delay_min = 3;
  shader_delay_max = 30;
  shader_from_arrival = 1'b0;
  shader_random_order = 1'b1;
  quad_mode = 1;
  wait_drain(3000);

  // Discarded quads: zero coverage, and a zero write-back mask that only releases the position
  shader_hold = 1'b1;
  send_quads_at(cycle + 2, '{quad(20, 20, 4, 1100, 4'h0), quad(20, 20, 4, 1101, 4'h0)});
  wait_picked(1100, 40);
  wait_cycles(3);
  schedule_wb(beat_of_primitive(1100), cycle + 2, '0, 1'b0);
  wait_picked(1101, 40);
  if (rbeats[beat_of_primitive(1101)].data[0] !== rbeats[beat_of_primitive(1100)].data[0])
    fail("a zero-mask write-back changed the row");
  release_held(0);
  wait_drain(300);

  // Dropped write-backs: a repeated beat, lanes past 15 and an unallocated wave
  group.delete();
  for (int index = 0; index < 8; index++)
    group.push_back(quad(index, 24, 5, 1200 + index));
  send_quads_at(cycle + 2, group);
  group.delete();
  for (int index = 0; index < 8; index++)
    group.push_back(quad(index, 25, 5, 1208 + index));
  send_quads_at(cycle + 3, group);
  wait_picked(1215, 40);
  wait_cycles(2);
  first_beat = beat_of_primitive(1200);
  // The wave's last beat holds lanes 16 - L to 15.
  beat_index = beat_of_primitive(1200 + WAVE_LANES - L);
  wave = rbeats[beat_index].wave;
  if (rbeats[beat_index].lane != WAVE_LANES - L || rbeats[beat_index].slots != L)
    fail($sformatf("last beat of the dropped write-back wave at lane %0d with %0d quads",
                   rbeats[beat_index].lane, rbeats[beat_index].slots));
  schedule_wb(beat_index, cycle + 2, '1, 1'b0);
  wait_cycles(6);
  // A new owner of the beat's second position, then the repeated write-back must not release it.
  pos = position_of(int'(rbeats[beat_index].seq[1]));
  send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd6, 24'd1300)});
  wait_picked(1300, 40);
  // Dropped: the whole repeated beat, L slots from lane 16 - L/2 (half written, half past 15),
  // and the low L/2 slots to the unallocated wave 31.
  schedule_wb(beat_index, cycle + 2, '1, 1'b0);
  schedule_raw_wb(cycle + 3, wave, WAVE_LANES - L / 2, '1);
  schedule_raw_wb(cycle + 4, 31, 0, L'((1 << (L / 2)) - 1));
  send_quads_at(cycle + 3, '{make_desc(pos, 4'hf, 10'd6, 24'd1301)});
  wait_cycles(30);
  if (beat_of_primitive(1301) >= 0)
    fail("a dropped write-back released a position in flight");
  release_held(0);
  shader_hold = 1'b0;
  wait_drain(400);
  if (exp_wb_dropped != L + L + L / 2)
    fail($sformatf("bench counted %0d dropped slots, expected %0d", exp_wb_dropped, L + L + L / 2));
  check_counters("after the ordering tests");
endtask

function automatic logic [255:0] response_now();
  return tls_rsp_data;
endfunction

task automatic wait_response(logic [9:0] pos, logic [255:0] expected, string what, int limit);
  repeat (limit) begin
    @(tick_done);
    if (tls_rsp_valid === 1'b1 && tls_rsp_index === pos) begin
      if (tls_rsp_data !== expected)
        fail($sformatf("%s: response %h, expected %h", what, tls_rsp_data, expected));
      return;
    end
  end
  fail($sformatf("%s: no response", what));
endtask

// Edge of the next tile response
task automatic wait_response_edge(output int edge_seen, input int limit);
  edge_seen = NEVER;
  repeat (limit) begin
    @(tick_done);
    if (tls_rsp_valid === 1'b1) begin
      edge_seen = cycle;
      return;
    end
  end
  fail("no tile response");
endtask

// Tile load and store against idle positions, quads in flight and quads in the window
task automatic test_tile();
  treq_t request;
  logic [255:0] rows[8];
  logic [255:0] expected;
  logic [9:0] pos;
  int accept_edge;
  int write_edge;
  int response_edge;
  max_cycles = 14000;
  shader_depth = 16;
  shader_delay_min = 20;
  shader_delay_max = 20;
  start_bench();

  // Loads to idle positions, stores read them back
  for (int index = 0; index < 8; index++) begin
    rows[index] = random_row();
    request.store = 1'b0;
    request.pos = {5'd2, 5'(index)};
    request.data = rows[index];
    tile_q.push_back(request);
  end
  wait_drain(300);
  for (int index = 0; index < 8; index++) begin
    request.store = 1'b1;
    request.pos = {5'd2, 5'(index)};
    tile_q.push_back(request);
    wait_response({5'd2, 5'(index)}, rows[index], "store after load", 60);
  end
  wait_drain(300);

  // Quads read the loaded rows
  for (int index = 0; index < 8; index++)
    offer_q.push_back(quad(index, 2, 1, 2000 + index));
  quad_mode = 1;
  wait_drain(300);

  // A store to a position in flight returns the written row
  shader_hold = 1'b1;
  pos = {5'd3, 5'd3};
  send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd1, 24'd2100)});
  wait_picked(2100, 40);
  request.store = 1'b1;
  request.pos = pos;
  tile_q.push_back(request);
  wait_cycles(20);
  if (tls_rsp_valid === 1'b1) fail("store of a position in flight answered before its write-back");
  schedule_wb(beat_of_primitive(2100), cycle + 2, '1, 1'b0);
  wait_cycles(3);
  expected = shadow[pos];
  wait_response(pos, expected, "store of a position in flight", 40);
  release_held(0);
  wait_drain(300);

  // A load to a position in flight lands after the write-back
  pos = {5'd4, 5'd5};
  send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd1, 24'd2200)});
  wait_picked(2200, 40);
  expected = random_row();
  request.store = 1'b0;
  request.pos = pos;
  request.data = expected;
  tile_q.push_back(request);
  wait_cycles(10);
  schedule_wb(beat_of_primitive(2200), cycle + 2, '1, 1'b0);
  shader_hold = 1'b0;
  release_held(0);
  wait_drain(300);
  request.store = 1'b1;
  tile_q.push_back(request);
  wait_response(pos, expected, "store after a load to a position in flight", 60);
  send_quads_at(cycle + 4, '{make_desc(pos, 4'hf, 10'd1, 24'd2201)});
  wait_drain(300);
  if (rbeats[beat_of_primitive(2201)].data[0] !== expected)
    fail("quad after a load to a position in flight did not read the loaded row");

  // A store accepted at A+1 for the position of a quad accepted at A. The store
  // is in the pin register while the quad is picked, so the quad goes first, and
  // the store waits for its write-back: the write at E = W+2 gives the position
  // back, the store starts in the cycle after E and its row is on the port at E+5.
  shader_hold = 1'b1;
  pos = {5'd7, 5'd9};
  accept_edge = cycle + 2;
  send_quads_at(accept_edge, '{make_desc(pos, 4'hf, 10'd1, 24'd2250)});
  request.store = 1'b1;
  request.pos = pos;
  tile_pause = 1'b1;
  tile_q.push_back(request);
  wait_cycles(1);
  tile_pause = 1'b0;
  wait_picked(2250, 40);
  if (tile_accept_edges.size() == 0 || tile_accept_edges[tile_accept_edges.size() - 1] != accept_edge + 1)
    fail("store behind a quad not accepted at A+1");
  if (rbeats[beat_of_primitive(2250)].arrival != accept_edge + 5)
    fail($sformatf("quad at the position of a store in the pin register loaded rd_ at A+%0d, expected A+5",
                   rbeats[beat_of_primitive(2250)].arrival - accept_edge));
  wait_cycles(10);
  if (tls_rsp_valid === 1'b1 || open_stores.size() != 1)
    fail("store answered before the write-back of the quad picked ahead of it");
  write_edge = cycle + 2;
  schedule_wb(beat_of_primitive(2250), write_edge, '1, 1'b0);
  response_edge = NEVER;
  while (response_edge == NEVER && cycle < write_edge + 20) begin
    @(tick_done);
    if (tls_rsp_valid === 1'b1)
      response_edge = cycle;
  end
  if (response_edge == NEVER)
    fail("store behind a write-back not answered");
  else if (response_edge != write_edge + 7)
    fail($sformatf("store behind a write-back answered at W+%0d, expected W+7 (E+5)", response_edge - write_edge));
  else if (tls_rsp_data !== shadow[pos])
    fail("store behind a write-back did not return the written row");
  release_held(0);
  shader_hold = 1'b0;
  wait_drain(300);

  // A load waits for a quad in the same way. A store to a free position, accepted
  // behind it, stays in the pin register until the load writes at E+2, so its row
  // is on the port at E+7.
  shader_hold = 1'b1;
  pos = {5'd7, 5'd10};
  send_quads_at(cycle + 2, '{make_desc(pos, 4'hf, 10'd1, 24'd2260)});
  wait_picked(2260, 40);
  request.store = 1'b0;
  request.pos = pos;
  request.data = random_row();
  tile_q.push_back(request);
  request.store = 1'b1;
  request.pos = {5'd8, 5'd10};
  tile_q.push_back(request);
  wait_cycles(10);
  if (tile_q.size() != 0 || open_stores.size() != 1)
    fail("load and store behind a quad not both accepted, or the store answered");
  write_edge = cycle + 2;
  schedule_wb(beat_of_primitive(2260), write_edge, '1, 1'b0);
  response_edge = NEVER;
  while (response_edge == NEVER && cycle < write_edge + 20) begin
    @(tick_done);
    if (tls_rsp_valid === 1'b1)
      response_edge = cycle;
  end
  if (response_edge == NEVER)
    fail("store behind a waiting load not answered");
  else if (response_edge != write_edge + 9)
    fail($sformatf("store behind a waiting load answered at W+%0d, expected W+9 (E+7)", response_edge - write_edge));
  release_held(0);
  shader_hold = 1'b0;
  wait_drain(300);
  request.store = 1'b1;
  request.pos = pos;
  tile_q.push_back(request);
  wait_response(pos, request.data, "store after a load that waited for a quad", 40);
  wait_drain(300);

  // A store to a position of the last beat sent, long after its write-back
  for (int index = 0; index < WAVE_LANES; index++)
    offer_q.push_back(quad(8 + index % 8, 14 + index / 8, 1, 2400 + index));
  quad_mode = 1;
  wait_drain(300);
  pos = position_of(int'(rbeats[rbeats.size() - 1].seq[0]));
  request.store = 1'b1;
  request.pos = pos;
  tile_q.push_back(request);
  wait_response(pos, shadow[pos], "store to a position of the last beat", 40);
  wait_drain(300);

  // Load and store at row 0 of a bank with no beat under way
  pos = {5'd0, 5'd3};
  expected = random_row();
  request.store = 1'b0;
  request.pos = pos;
  request.data = expected;
  tile_q.push_back(request);
  request.store = 1'b1;
  tile_q.push_back(request);
  wait_response(pos, expected, "store after a load at row 0", 40);
  wait_drain(300);

  // A load to a free position, seen through the reads behind it. The load is
  // accepted at A and writes at A+3. A quad accepted at A or A+1 is kept out
  // until then and loads rd_ at A+7 with the loaded row, and a quad accepted
  // at A-1 is picked while the load is in the pin register, so it goes first
  // and reads the old row. A store accepted at A+2 answers at A+8 with the
  // loaded row, and a quad accepted at A then goes after it, at A+9.
  for (int round = 0; round < 4; round++) begin
    int offset;
    int quad_id;
    int quad_edge;
    bit with_store;
    logic [255:0] old_row;
    offset = (round < 3) ? round - 1 : 0;
    with_store = round == 3;
    quad_id = 2500 + round;
    pos = {5'd9, 5'(20 + round)};

    // The old row is loaded first, so that it is known from any start state
    old_row = random_row();
    request.store = 1'b0;
    request.pos = pos;
    request.data = old_row;
    tile_q.push_back(request);
    wait_drain(300);
    if (!known[pos] || shadow[pos] !== old_row)
      fail($sformatf("old row of %03h not taken by its load (round %0d)", pos, round));
    expected = random_row();
    accept_edge = cycle + 3;
    request.store = 1'b0;
    request.pos = pos;
    request.data = expected;
    tile_pause = 1'b1;
    tile_q.push_back(request);
    if (with_store) begin
      request.store = 1'b1;
      tile_q.push_back(request);
    end
    send_quads_at(accept_edge + offset, '{make_desc(pos, 4'hf, 10'd1, 24'(quad_id))});
    wait_cycles(1);
    tile_pause = 1'b0;
    if (with_store) begin
      wait_response_edge(response_edge, 80);
      if (response_edge != accept_edge + 8 || tls_rsp_data !== expected)
        fail($sformatf("store behind a load to a free position answered at A+%0d, expected A+8 with the loaded row",
                       response_edge - accept_edge));
    end
    wait_picked(quad_id, 40);
    if (tile_accept_edges.size() == 0 || tile_accept_edges[tile_accept_edges.size() - 1 - with_store] != accept_edge)
      fail($sformatf("load to a free position not accepted at A (round %0d)", round));
    quad_edge = rbeats[beat_of_primitive(quad_id)].arrival - accept_edge;
    if (offset < 0) begin
      if (quad_edge != 4 || rbeats[beat_of_primitive(quad_id)].data[0] !== old_row)
        fail($sformatf("quad picked while the load was in the pin register loaded rd_ at A+%0d, expected A+4 with the old row",
                       quad_edge));
    end else if (quad_edge != (with_store ? 9 : 7) || rbeats[beat_of_primitive(quad_id)].data[0] !== expected)
      fail($sformatf("quad accepted at A+%0d behind a load%s loaded rd_ at A+%0d, expected A+%0d with the loaded row",
                     offset, with_store ? " and a store" : "", quad_edge, with_store ? 9 : 7));
  end
  wait_drain(300);

  // The bank port taken. A write-back landing in the load's bank at A+3 moves
  // its write to A+4, so the quad behind it loads rd_ at A+8, and a store
  // behind it instead answers at A+9.
  for (int round = 0; round < 2; round++) begin
    int quad_edge;
    shader_hold = 1'b1;
    send_quads_at(cycle + 2, '{make_desc(position_in_bank(5, 2 + round), 4'hf, 10'd1, 24'(2550 + 2 * round))});
    wait_picked(2550 + 2 * round, 40);
    wait_cycles(4);
    pos = position_in_bank(5, 9 + round);
    expected = random_row();
    accept_edge = cycle + 2;
    request.store = 1'b0;
    request.pos = pos;
    request.data = expected;
    tile_q.push_back(request);
    schedule_wb(beat_of_primitive(2550 + 2 * round), accept_edge + 1, '1, 1'b0);
    if (round == 0) begin
      send_quads_at(accept_edge, '{make_desc(pos, 4'hf, 10'd1, 24'(2551))});
      wait_picked(2551, 40);
      quad_edge = rbeats[beat_of_primitive(2551)].arrival - accept_edge;
      if (quad_edge != 8 || rbeats[beat_of_primitive(2551)].data[0] !== expected)
        fail($sformatf("quad behind a load that gave way to a write-back loaded rd_ at A+%0d, expected A+8",
                       quad_edge));
    end else begin
      request.store = 1'b1;
      tile_q.push_back(request);
      wait_response_edge(response_edge, 80);
      if (response_edge != accept_edge + 9 || tls_rsp_data !== expected)
        fail($sformatf("store behind a load that gave way to a write-back answered at A+%0d, expected A+9",
                       response_edge - accept_edge));
    end
    shader_hold = 1'b0;
    release_held(0);
    wait_drain(300);
  end

  // A beat picked in the cycle after A+1 reads the store's bank at A+3, so the
  // store reads at A+4 and answers at A+7.
  pos = position_in_bank(3, 4);
  accept_edge = cycle + 2;
  request.store = 1'b1;
  request.pos = pos;
  tile_q.push_back(request);
  send_quads_at(accept_edge, '{make_desc(position_in_bank(3, 11), 4'hf, 10'd1, 24'd2560)});
  wait_response_edge(response_edge, 40);
  if (response_edge != accept_edge + 7)
    fail($sformatf("store that gave way to a beat answered at A+%0d, expected A+7", response_edge - accept_edge));
  if (rbeats[beat_of_primitive(2560)].arrival != accept_edge + 5)
    fail("quad in the store's bank not picked in the cycle after A+1");
  wait_drain(300);

  // Requests and quads in the window at one position, in the order the pick gives
  shader_hold = 1'b0;
  credit_hold = 1'b1;
  send_quads_at(cycle + 2, '{make_desc({5'd6, 5'd6}, 4'hf, 10'd1, 24'd2300),
                             make_desc({5'd6, 5'd7}, 4'hf, 10'd1, 24'd2301)});
  wait_cycles(8);
  request.store = 1'b1;
  request.pos = {5'd6, 5'd6};
  tile_q.push_back(request);
  request.store = 1'b0;
  request.pos = {5'd6, 5'd7};
  request.data = random_row();
  tile_q.push_back(request);
  wait_cycles(10);
  credit_hold = 1'b0;
  wait_drain(400);

  // Responses held under back-pressure, in request order
  tile_rsp_ready_percent = 0;
  for (int index = 0; index < 6; index++) begin
    request.store = 1'b1;
    request.pos = {5'd2, 5'(index)};
    tile_q.push_back(request);
  end
  wait_cycles(60);
  tile_rsp_ready_percent = 30;
  wait_drain(400);
  tile_rsp_ready_percent = 100;

  // Stores beside a full window. Each round fills the window with 32 positions
  // that have one index bit clear and stores to the same positions with that bit
  // set, while no credit lets a quad leave. A request holds back only quads at
  // its own position, so once the stores are answered every quad is eligible.
  for (int flip = 0; flip < 10; flip++) begin
    int found;
    int waited;
    spend_credits(5'd31, 20, 2600 + 40 * flip);
    tile_pause = 1'b1;
    found = 0;
    for (int index = 0; index < POSITIONS && found < WINDOW_ENTRIES; index++)
      if (!index[flip]) begin
        offer_q.push_back(make_desc(index[9:0], 4'hf, 10'd1, 24'(3000 + 32 * flip + found)));
        request.store = 1'b1;
        request.pos = index[9:0] | (10'd1 << flip);
        tile_q.push_back(request);
        found++;
      end
    quad_mode = 1;
    wait_cycles(12);
    if (offer_q.size() != 0)
      fail("full window not taken in while the credits were held");
    tile_pause = 1'b0;
    waited = 0;
    while ((tile_q.size() > 0 || open_stores.size() > 0) && waited < 400) begin
      @(tick_done);
      waited++;
    end
    if (tile_q.size() > 0 || open_stores.size() > 0)
      fail($sformatf("stores beside a full window (bit %0d) not answered", flip));
    credit_hold = 1'b0;
    wait_drain(600);
  end

  // Requests mixed with quads in one small region
  shader_delay_min = 2;
  shader_delay_max = 25;
  shader_from_arrival = 1'b0;
  shader_random_order = 1'b1;
  shader_mask_mode = 1;
  quad_mode = 2;
  for (int index = 0; index < 200; index++)
    offer_q.push_back(random_quad(10, 10, 1 + random_below(2)));
  for (int index = 0; index < 60; index++) begin
    request.store = random_chance(50);
    request.pos = {5'(10 + random_below(4)), 5'(10 + random_below(4))};
    request.data = random_row();
    tile_q.push_back(request);
    tile_rsp_ready_percent = 40 + random_below(61);
    wait_cycles(random_below(6));
  end
  wait_drain(3000);
  check_counters("after the tile tests");
endtask

// Register ring
task automatic test_ring();
  logic [31:0] response;
  logic [31:0] responses[$];
  logic [15:0] value;
  treq_t request;
  real core_period;
  max_cycles = 14000;
  shader_depth = 16;
  shader_delay_min = 5;
  shader_delay_max = 5;
  start_bench();

  reg_expect(REG_IDENT, 16'h0100 + 16'(L), "IDENT");
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT at reset");
  reg_expect(REG_STATUS, 16'h0001, "STATUS at reset");
  reg_expect(REG_CREDITS, 16'd16, "CREDITS after the initial credits");
  reg_expect(REG_FREE_WAVES, 16'd32, "FREE_WAVES at reset");
  check_counters("after reset");

  // Unlisted and read-only addresses
  reg_expect(8'h05, 16'd0, "unlisted 05");
  reg_expect(8'h17, 16'd0, "unlisted 17");
  reg_expect(8'hff, 16'd0, "unlisted ff");
  reg_write(8'h05, 16'h1234);
  reg_expect(8'h05, 16'd0, "unlisted 05 after a write");
  reg_write(REG_IDENT, 16'h1234);
  reg_expect(REG_IDENT, 16'h0100 + 16'(L), "IDENT after a write");
  reg_write(REG_FREE_WAVES, 16'h0003);
  reg_expect(REG_FREE_WAVES, 16'd32, "FREE_WAVES after a write");
  set_timeout(77);
  set_timeout(32);

  // Counters count, and any write clears them
  send_quads_at(cycle + 2, '{quad(1, 1, 1, 1), quad(2, 1, 1, 2), quad(3, 1, 1, 3), quad(4, 1, 1, 4),
                             quad(5, 1, 1, 5)});
  wait_drain(300);
  check_counters("after five quads");
  reg_write(REG_QUADS_IN, 16'h5555);
  exp_quads_in = 0;
  reg_write(REG_BEATS_OUT, 16'h0000);
  exp_beats = 0;
  reg_write(REG_WAVES_OUT, 16'h0001);
  exp_waves = 0;
  check_counters("after clearing counters");

  // Tile and write-back counters keep their counts over other writes, and a write clears each
  request.store = 1'b0;
  request.pos = {5'd9, 5'd9};
  request.data = random_row();
  tile_q.push_back(request);
  request.store = 1'b1;
  tile_q.push_back(request);
  schedule_raw_wb(cycle + 2, 31, 0, L'(3));
  wait_drain(300);
  set_timeout(32);
  check_counters("after tile requests and a dropped write-back");
  reg_write(REG_TILE_LOADS, 16'h0000);
  exp_tile_loads = 0;
  check_counters("after clearing TILE_LOADS");
  reg_write(REG_TILE_STORES, 16'hffff);
  exp_tile_stores = 0;
  reg_write(REG_WB_DROPPED, 16'h0001);
  exp_wb_dropped = 0;
  check_counters("after clearing TILE_STORES and WB_DROPPED");

  // Back to back: the second and third requests find the access pending
  @(ring_tick_done);
  ring_burst('{flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd40), flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd41),
               flit(OP_READ, 4'd0, REG_TIMEOUT, 16'd0)}, responses);
  if (responses.size() != 3 || responses[0][31:28] != OP_DONE || responses[1][31:28] != OP_BUSY
      || responses[2][31:28] != OP_BUSY)
    fail($sformatf("back-to-back answers %p, expected DONE BUSY BUSY", responses));
  tmo_lo = 32;
  tmo_hi = 40;
  reg_expect(REG_TIMEOUT, 16'd40, "TIMEOUT after a write and a refused write");
  tmo_lo = 40;

  // Requests every cycle while an access is pending
  responses.delete();
  @(ring_tick_done);
  ring_request(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd32), response);
  if (response[31:28] != OP_DONE) fail("write not taken");
  for (int index = 0; index < 3; index++) begin
    ring_request(flit(OP_READ, 4'd0, REG_IDENT, 16'd0), response);
    if (response[31:28] != OP_BUSY)
      fail($sformatf("read while a write is pending answered %h", response));
  end
  tmo_lo = 32;
  tmo_hi = 40;
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT after the second write");
  tmo_hi = 32;

  // A held read value is the value when the access was made
  reg_read(REG_QUADS_IN, value);
  ring_request(flit(OP_READ, 4'd0, REG_QUADS_IN, 16'd0), response);
  if (response[31:28] != OP_BUSY) fail("read of a value not held did not start an access");
  repeat (20) @(ring_tick_done);
  send_quads_at(cycle + 2, '{quad(1, 2, 1, 11), quad(2, 2, 1, 12), quad(3, 2, 1, 13)});
  wait_drain(300);
  ring_request(flit(OP_READ, 4'd0, REG_QUADS_IN, 16'd0), response);
  if (response[31:28] != OP_DATA || response[15:0] !== value)
    fail($sformatf("held QUADS_IN answered %h, expected DATA %04h", response, value));
  ring_request(flit(OP_READ, 4'd0, REG_QUADS_IN, 16'd0), response);
  if (response[31:28] != OP_BUSY) fail("held value not dropped after it was read");
  reg_expect(REG_QUADS_IN, value + 16'd3, "QUADS_IN after three more quads");

  // Forwarding with hops, responses and other opcodes, back to back
  @(ring_tick_done);
  ring_send(flit(OP_READ, 4'd3, 8'h10, 16'hbeef));
  ring_send(flit(OP_WRITE, 4'd15, 8'h01, 16'h1234));
  ring_send(flit(OP_DATA, 4'd5, 8'h22, 16'h0042));
  ring_send(flit(4'd0, 4'd0, 8'h01, 16'h0007));
  ring_send(flit(4'd7, 4'd2, 8'h00, 16'hffff));
  ring_send(flit(OP_BUSY, 4'd0, 8'h03, 16'h0000));
  ring_send(flit(OP_IN_RESET, 4'd9, 8'h44, 16'h5555));
  ring_send(flit(OP_READ, 4'd1, 8'h00, 16'h0000));
  ring_send(flit(OP_WRITE, 4'd1, 8'h01, 16'h0009));
  ring_send(flit(4'd15, 4'd15, 8'hff, 16'hffff));
  repeat (16) @(ring_tick_done);
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT after forwarded writes");

  // Write data held while the access crosses
  // At the nominal clocks the core takes a write before the next ring edge, so
  // we slow the core clock to let later flits pass the stop during the crossing.
  core_period = period_ns;
  period_ns = 12.0;
  repeat (2) @(tick_done);
  tmo_hi = 45;
  @(ring_tick_done);
  ring_send(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd45));
  ring_send(flit(OP_READ, 4'd1, 8'h10, 16'ha5a5));
  ring_send(flit(OP_WRITE, 4'd3, REG_TIMEOUT, 16'h5a5a));
  ring_send(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd46));
  ring_send(flit(OP_DONE, 4'd0, REG_TIMEOUT, 16'h3c3c));
  ring_send(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd47));
  repeat (30) @(ring_tick_done);
  period_ns = core_period;
  repeat (2) @(tick_done);
  reg_expect(REG_TIMEOUT, 16'd45, "TIMEOUT after a write followed by other flits");
  set_timeout(32);

  // IN_RESET while the core is in reset, and the write is not applied after it
  @(tick_done);
  core_reset_assert();
  wait_cycles(30);
  ring_request(flit(OP_READ, 4'd0, REG_IDENT, 16'd0), response);
  if (response[31:28] != OP_IN_RESET) fail($sformatf("read in core reset answered %h", response));
  ring_request(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'd99), response);
  if (response[31:28] != OP_IN_RESET) fail($sformatf("write in core reset answered %h", response));
  @(tick_done);
  while (cycle < core_fall_cycle + core_reset_length)
    @(tick_done);
  core_reset_release();
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT after a write during core reset");
  wait_cycles(10);
  check_counters("after the core reset");
endtask

// Resets: core alone mid-traffic, in each cycle of a register handshake, ring alone, both
task automatic test_reset();
  logic [15:0] value;
  treq_t request;
  int values[$];
  max_cycles = 30000;
  shader_depth = 12;
  shader_delay_min = 4;
  shader_delay_max = 30;
  shader_from_arrival = 1'b0;
  shader_random_order = 1'b1;
  shader_mask_mode = 1;
  start_bench();
  set_timeout(6);

  // Core reset in mid-traffic, then an access in the first cycle after it
  for (int index = 0; index < 400; index++)
    offer_q.push_back(random_quad(12, 12, 1 + random_below(3)));
  quad_mode = 2;
  quad_idle_percent = 10;
  for (int index = 0; index < 8; index++) begin
    request.store = index % 2;
    request.pos = {5'(12 + index % 4), 5'(12 + index / 4)};
    request.data = random_row();
    tile_q.push_back(request);
  end
  wait_cycles(150);
  @(tick_done);
  core_reset_pulse();
  request.store = 1'b1;
  request.pos = {5'd13, 5'd13};
  tile_q.push_back(request);
  ring_send(flit(OP_READ, 4'd0, REG_IDENT, 16'd0));
  wait_cycles(400);
  quad_mode = 0;
  offer_q.delete();
  wait_drain(2000);
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT after a core reset");
  check_counters("after a core reset in traffic");

  // Core reset in each ring cycle of a register write
  for (int offset = 0; offset < 10; offset++) begin
    @(ring_tick_done);
    ring_send(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'(50 + offset)));
    repeat (offset) @(ring_tick_done);
    @(tick_done);
    tmo_lo = 32;
    tmo_hi = 60;
    core_reset_pulse();
    repeat (8) @(ring_tick_done);
    reg_expect(REG_TIMEOUT, 16'd32, $sformatf("TIMEOUT after a core reset %0d ring cycles into a write", offset));
  end
  wait_drain(300);
  check_counters("after the core resets in a handshake");

  // Ring reset alone in each ring cycle of a write, with the core busy
  for (int index = 0; index < 600; index++)
    offer_q.push_back(random_quad(3, 20, 2));
  quad_mode = 2;
  for (int offset = 0; offset < 10; offset++) begin
    int written;
    written = 40 + offset;
    @(ring_tick_done);
    tmo_lo = (tmo_hi < written) ? tmo_hi : written;
    tmo_hi = (tmo_hi > written) ? tmo_hi : written;
    ring_send(flit(OP_WRITE, 4'd0, REG_TIMEOUT, 16'(written)));
    repeat (offset) @(ring_tick_done);
    ring_reset_pulse();
    repeat (5) @(ring_tick_done);
    reg_read(REG_TIMEOUT, value);
    if (int'(value) != written && int'(value) != tmo_lo && int'(value) != tmo_hi)
      fail($sformatf("TIMEOUT %0d after a ring reset %0d cycles into a write of %0d", value, offset, written));
    values.push_back(int'(value));
    tmo_lo = int'(value);
    tmo_hi = int'(value);
  end
  $display("TIMEOUT after ring resets in a write: %p", values);
  wait_drain(3000);
  check_counters("after the ring resets");

  // Both resets together, each at its minimum length
  for (int index = 0; index < 200; index++)
    offer_q.push_back(random_quad(20, 3, 3));
  wait_cycles(60);
  @(tick_done);
  core_reset_assert();
  ring_reset_assert();
  fork
    begin
      repeat (4) @(ring_tick_done);
      ring_reset_release();
    end
    begin
      wait_cycles(core_reset_length);
      core_reset_release();
    end
  join
  quad_mode = 2;
  wait_cycles(300);
  quad_mode = 0;
  offer_q.delete();
  wait_drain(2000);
  reg_expect(REG_TIMEOUT, 16'd32, "TIMEOUT after both resets");
  check_counters("after both resets");
endtask

// Every wave ID in use at once, then freed oldest first while new waves open
task automatic test_waves();
  int waited;
  int first_edge;
  logic [9:0] extra;
  max_cycles = 8000;
  shader_depth = 16;
  shader_hold = 1'b1;
  start_bench();

  // 32 waves of 16 lanes whose write-backs are held
  for (int index = 0; index < WAVE_IDS * WAVE_LANES; index++)
    offer_q.push_back(make_desc(morton(index), 4'hf, 10'd1, 24'(index + 1)));
  quad_mode = 1;
  waited = 0;
  while (delivered < WAVE_IDS * WAVE_LANES && waited < 1000) begin
    @(tick_done);
    waited++;
  end
  if (delivered != WAVE_IDS * WAVE_LANES)
    fail($sformatf("%0d of %0d quads delivered with write-backs held", delivered, WAVE_IDS * WAVE_LANES));
  if (allocated_waves() != WAVE_IDS)
    fail($sformatf("%0d wave IDs in use, expected all %0d", allocated_waves(), WAVE_IDS));

  // A quad at a free position finds no wave ID
  extra = morton(WAVE_IDS * WAVE_LANES + 88);
  send_quads_at(cycle + 2, '{make_desc(extra, 4'hf, 10'd1, 24'd5000)});
  wait_cycles(40);
  if (beat_of_primitive(5000) >= 0)
    fail("a wave opened with every wave ID in use");
  reg_expect(REG_FREE_WAVES, 16'd0, "FREE_WAVES with every wave ID in use");
  reg_expect(REG_STATUS, 16'h0000, "STATUS with every wave ID in use");

  // Write-backs in read order: wave 0 frees first and the waiting quad takes its ID.
  // Every later lane is then written back after the table has recorded newer beats.
  first_edge = cycle;
  shader_hold = 1'b0;
  release_held(0);
  wait_picked(5000, 200);
  if (beat_of_primitive(5000) >= 0 && rbeats[beat_of_primitive(5000)].wave != 0)
    fail($sformatf("waiting quad opened wave %0d, expected the first freed ID 0",
                   rbeats[beat_of_primitive(5000)].wave));
  wait_drain(1000);
  $display("32 waves written back and drained in %0d cycles", cycle - first_edge);
  check_counters("after every wave ID was in use");

  // The same positions again, reading the rows written above, with write-backs in any order
  shader_delay_min = 1;
  shader_delay_max = 60;
  shader_from_arrival = 1'b0;
  shader_random_order = 1'b1;
  shader_mask_mode = 1;
  for (int index = 0; index < WAVE_IDS * WAVE_LANES; index++)
    offer_q.push_back(make_desc(morton(index), 4'hf, 10'(2 + index / 128), 24'(6000 + index)));
  quad_mode = 2;
  quad_idle_percent = 20;
  wait_drain(4000);
  check_counters("after the second pass");
endtask

// Idle count of an open wave past 16 bits while the shader holds its credits
task automatic test_starvation();
  logged_t found[$];
  int release_edge;
  max_cycles = 80000;
  shader_depth = 3;
  start_bench();
  set_timeout(16'hffff);
  reg_expect(REG_CREDITS, 16'd3, "CREDITS before they are held");

  // Three credits: one opens a wave, two close it and open the next, which then waits.
  credit_hold = 1'b1;
  send_quads_at(cycle + 2, '{quad(1, 1, 1, 1)});
  wait_picked(1, 40);
  send_quads_at(cycle + 2, '{quad(2, 1, 2, 2)});
  wait_picked(2, 40);
  wait_cycles(4);
  reg_expect(REG_CREDITS, 16'd0, "CREDITS with the second wave open");
  wait_cycles(100);
  reg_expect(REG_STATUS, 16'h0003, "STATUS idle with the second wave open");
  wait_cycles(65535);
  reg_expect(REG_STATUS, 16'h0003, "STATUS after the timeout with no credit");

  // The first credit back sends the closing beat
  release_edge = cycle;
  credit_hold = 1'b0;
  wait_cycles(20);
  find_beats(release_edge, found);
  if (found.size() == 0 || found[0].slots != 0 || !found[0].last || found[0].lane != 1
      || found[0].at_edge > release_edge + 8)
    fail({"closing beat after the credits came back:", beats_text(found)});
  wait_drain(300);
  check_counters("after the credit starvation");
endtask

// Four quads blocked behind held write-backs, all four arriving in slot 0 of
// eight-quad cycles so that they land side by side. With only those four
// held, the window has room for eight more and must keep taking quads.
function automatic logic [47:0] window_room_quad(int index, int state);
  int pos;
  pos = WINDOW_ENTRIES + index % (POSITIONS - WINDOW_ENTRIES);
  return quad(pos % 32, pos / 32, state, primitive_next++);
endfunction

task automatic test_window_room();
  int offered;
  int waited;
  int start;
  int edge_four;
  int accepted_before;
  int accepted_held;
  bit ready_seen;
  logic ready_in[int];
  max_cycles = 6000;
  shader_depth = 64;
  shader_delay_min = 2;
  shader_delay_max = 2;
  shader_from_arrival = 1'b1;
  shader_hold = 1'b1;
  start_bench();
  set_timeout(2);

  // 32 quads of one state on row 0, picked, with their write-backs held
  for (int index = 0; index < WINDOW_ENTRIES; index++)
    offer_q.push_back(quad(index, 0, 1, 1 + index));
  quad_mode = 1;
  waited = 0;
  while ((delivered < WINDOW_ENTRIES || shader_fifo.size() > 0) && waited < 300) begin
    @(tick_done);
    waited++;
  end
  quad_mode = 0;
  if (delivered < WINDOW_ENTRIES)
    fail($sformatf("%0d of %0d quads of the first state delivered", delivered, WINDOW_ENTRIES));
  primitive_next = 100;
  shader_hold = 1'b0;

  // Four cycles of eight quads of a second state, slot 0 at positions 0 to 3
  offered = 0;
  start = cycle;
  for (int step = 0; step < 4; step++) begin
    logic [47:0] descs[$];
    descs.push_back(quad(step, 0, 2, primitive_next++));
    for (int slot = 1; slot < 8; slot++)
      descs.push_back(window_room_quad(offered++, 2));
    send_quads_at(start + 2 + step, descs);
  end

  // The 28 quads at free positions leave. The window then holds only the four
  // blocked ones, from two edges after the last of them is picked.
  waited = 0;
  edge_four = -1;
  while (edge_four < 0 && waited < 200) begin
    int last_pick;
    @(tick_done);
    ready_in[cycle] = quad_ready;
    waited++;
    last_pick = -1;
    if (q.size() == 2 * WINDOW_ENTRIES)
      for (int seq = WINDOW_ENTRIES; seq < 2 * WINDOW_ENTRIES; seq++)
        if (int'(position_of(seq)) >= 4) begin
          if (q[seq].pick < 0) begin
            last_pick = -1;
            break;
          end
          if (q[seq].pick > last_pick)
            last_pick = q[seq].pick;
        end
    if (last_pick >= 0)
      edge_four = last_pick + 2;
  end
  if (edge_four < 0) begin
    fail("the 28 quads at free positions were not picked");
    edge_four = cycle;
  end
  while (cycle < edge_four + 4) begin
    @(tick_done);
    ready_in[cycle] = quad_ready;
  end
  ready_seen = 1'b0;
  for (int at = edge_four; at <= edge_four + 4; at++)
    if (ready_in.exists(at) && ready_in[at] === 1'b1)
      ready_seen = 1'b1;
  if (!ready_seen)
    fail($sformatf("window_room: quad_ready low in cycles %0d to %0d with only the four blocked quads held from edge %0d",
                   edge_four, edge_four + 4, edge_four));

  // Eight quads at free positions offered in every cycle while the four stay blocked
  for (int index = 0; index < 8 * 150; index++)
    offer_q.push_back(window_room_quad(offered++, 2));
  accepted_before = accepted_count;
  quad_mode = 1;
  wait_cycles(150);
  accepted_held = accepted_count - accepted_before;
  $display("window_room: %0d quads accepted in 150 cycles with four blocked", accepted_held);
  if (accepted_held < 150)
    fail($sformatf("window_room: %0d quads accepted in 150 cycles of eight offered with four blocked, expected at least 150",
                   accepted_held));

  // Let the first state's write-backs go and drain
  release_held(0);
  wait_drain(3000);
  check_counters("after the blocked quads");
endtask
