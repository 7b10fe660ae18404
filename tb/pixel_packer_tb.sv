// Self-checking testbench of the pixel packer

module pixel_packer_tb #(
  parameter int L = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  import pixel_packer_tb_pkg::*;

  localparam int NEVER = -1000000;
  localparam int FOREVER = 32'h3fff_ffff;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] quad_valid = '0;
  logic [383:0] quad_desc = '0;
  logic quad_ready;
  logic rd_valid;
  logic [4:0] rd_wave;
  logic [3:0] rd_lane;
  logic rd_last;
  logic [9:0] rd_state;
  logic [L-1:0] rd_slot_valid;
  logic [4*L-1:0] rd_coverage;
  logic [10*L-1:0] rd_position;
  logic [24*L-1:0] rd_primitive;
  logic [256*L-1:0] rd_data;
  logic rd_credit = 1'b0;
  logic wb_valid = 1'b0;
  logic wb_ready;
  logic [4:0] wb_wave = '0;
  logic [3:0] wb_lane = '0;
  logic [L-1:0] wb_slot_valid = '0;
  logic [256*L-1:0] wb_data = '0;
  logic [32*L-1:0] wb_mask = '0;
  logic tls_req_valid = 1'b0;
  logic tls_req_ready;
  logic tls_req_store = 1'b0;
  logic [9:0] tls_req_index = '0;
  logic [255:0] tls_req_data = '0;
  logic tls_rsp_valid;
  logic tls_rsp_ready = 1'b0;
  logic [9:0] tls_rsp_index;
  logic [255:0] tls_rsp_data;
  logic tls_idle;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  pixel_packer dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .quad_valid(quad_valid),
    .quad_desc(quad_desc),
    .quad_ready(quad_ready),
    .rd_valid(rd_valid),
    .rd_wave(rd_wave),
    .rd_lane(rd_lane),
    .rd_last(rd_last),
    .rd_state(rd_state),
    .rd_slot_valid(rd_slot_valid),
    .rd_coverage(rd_coverage),
    .rd_position(rd_position),
    .rd_primitive(rd_primitive),
    .rd_data(rd_data),
    .rd_credit(rd_credit),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_wave(wb_wave),
    .wb_lane(wb_lane),
    .wb_slot_valid(wb_slot_valid),
    .wb_data(wb_data),
    .wb_mask(wb_mask),
    .tls_req_valid(tls_req_valid),
    .tls_req_ready(tls_req_ready),
    .tls_req_store(tls_req_store),
    .tls_req_index(tls_req_index),
    .tls_req_data(tls_req_data),
    .tls_rsp_valid(tls_rsp_valid),
    .tls_rsp_ready(tls_rsp_ready),
    .tls_rsp_index(tls_rsp_index),
    .tls_rsp_data(tls_rsp_data),
    .tls_idle(tls_idle),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.769;
  real ring_period_ns = 5.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.769;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Result
  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;
  int max_cycles = 20000;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR core cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  int total_quads = 0;
  int total_beats = 0;
  int total_closing = 0;
  int total_dropped = 0;
  int exact_steps = 0;

  task automatic finish_run();
    $display("summary: %0d cycles, %0d quads, %0d beats of which %0d closing, %0d write-back slots dropped, pick checked exactly in %0d cycles",
             cycle, total_quads, total_beats, total_closing, total_dropped, exact_steps);
    $display("tile requests: %0d accepted, %0d waited for an in-flight quad, %0d found the bank port taken, %0d quads picked at the release edge of a load",
             total_tile, total_tile_waited, total_tile_delayed, total_loads_read);
    $display("quad_ready checked against the quads held in %0d cycles, wrong in %0d",
             window_ready_checked, window_ready_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  initial begin
    #(400us);
    fail("watchdog: simulated time limit");
    finish_run();
  end

  // Quads seen since the last core reset, indexed by rasterizer order
  typedef struct packed {
    logic [47:0] desc;
    int accept;
    int pick;
    int wave;
    int lane;
    int wb_edge;
    int beat;
  } quad_t;

  quad_t q[$];
  int pending_at[POSITIONS];
  int accepted_count = 0;
  int landed_count = 0;
  int land_edges[$];

  function automatic logic [9:0] position_of(int seq);
    return q[seq].desc[9:0];
  endfunction

  function automatic logic [9:0] state_of(int seq);
    return q[seq].desc[23:14];
  endfunction

  // Shadow of the tile buffer
  logic [255:0] shadow[POSITIONS];
  bit known[POSITIONS];

  // Tile requests since the last core reset, in acceptance order. Their
  // stages are followed in the pick model's time, four cycles behind.
  typedef struct packed {
    bit store;
    int pos;
    logic [255:0] data;
    int accept;
    int earlier_store;
    int moved;
    int start;
    int done;
    int visible;
    int taken;
    bit row_known;
    logic [255:0] row;
    logic [255:0] response;
  } tile_t;

  tile_t tiles[$];
  int open_stores[$];
  int stores_read[$];
  int last_store = -1;
  int tile_next = 0;
  int tile_held = -1;
  int tile_active = -1;
  int tile_scan_from = 0;
  int held_position = -1;
  int taken_position = -1;
  logic [7:0] read_banks_at[int];
  logic [7:0] write_banks_at[int];
  logic ready_at[int];
  logic idle_at[int];
  int total_tile = 0;
  int total_tile_waited = 0;
  int total_tile_delayed = 0;
  int total_loads_read = 0;
  int load_done_at[POSITIONS];

  function automatic void shadow_write(int pos, logic [255:0] value);
    shadow[pos] = value;
    known[pos] = 1'b1;
  endfunction

  function automatic bit read_check(int pos, logic [255:0] value);
    if (!known[pos]) begin
      shadow_write(pos, value);
      return 1'b1;
    end
    return value === shadow[pos];
  endfunction

  // A store's row is checked once both its read and its response have been seen.
  function automatic void check_store_row(int index);
    tile_t entry;
    entry = tiles[index];
    if (entry.done < 0 || entry.visible < 0)
      return;
    if (entry.visible < entry.done + 3)
      fail($sformatf("store of %03h answered at edge %0d, before its read at %0d plus 3", entry.pos,
                     entry.visible, entry.done));
    if (entry.row_known) begin
      if (entry.response !== entry.row)
        fail($sformatf("tile store of %03h returned %h, expected %h", entry.pos, entry.response, entry.row));
    end else if (!known[entry.pos])
      shadow_write(entry.pos, entry.response);
  endfunction

  // Waves as the bench sees them
  bit w_alloc[WAVE_IDS];
  bit w_closed[WAVE_IDS];
  int w_close[WAVE_IDS];
  int w_lanes[WAVE_IDS];
  int w_state[WAVE_IDS];
  int w_written_count[WAVE_IDS];
  bit [15:0] w_written[WAVE_IDS];
  int w_seq[WAVE_IDS][WAVE_LANES];
  int w_last_wb[WAVE_IDS];
  int w_free_at[WAVE_IDS];

  // The ID may be free from the later of the close and the last write-back.
  function automatic void try_free(int id);
    if (w_alloc[id] && w_closed[id] && w_written_count[id] == w_lanes[id]) begin
      w_alloc[id] = 1'b0;
      w_free_at[id] = (w_close[id] + 1 > w_last_wb[id]) ? w_close[id] + 1 : w_last_wb[id];
    end
  endfunction

  function automatic int lowest_free(int at);
    for (int id = 0; id < WAVE_IDS; id++)
      if (!w_alloc[id] && w_free_at[id] <= at)
        return id;
    return -1;
  endfunction

  function automatic int allocated_waves();
    int count;
    count = 0;
    for (int id = 0; id < WAVE_IDS; id++)
      if (w_alloc[id])
        count++;
    return count;
  endfunction

  // Pick model, four cycles behind the port
  typedef struct packed {
    int at_edge;
    int pos;
    int seq;
  } release_t;

  int mwin[$];
  int m_enter = 0;
  int mown[POSITIONS];
  release_t releases[$];
  int wopen = -1;
  int wstate = 0;
  int wlanes = 0;
  int widle = 0;
  int m_beats = 0;
  int tmo_lo = 32;
  int tmo_hi = 32;
  int stall_min = 0;
  int stall_max = 0;
  int credits_total = 0;
  int credit_cum[$];
  bit model_on = 1'b0;
  int model_start = FOREVER;

  // Quads held at each edge, against quad_ready
  int accepts_at[int];
  int picks_at[int];
  logic quad_ready_at[int];
  int window_held = 0;
  int window_checked_to = NEVER;
  bit window_ready_wrong = 1'b0;
  int window_ready_checked = 0;
  int window_ready_misses = 0;

  // Expected counters
  int exp_quads_in = 0;
  int exp_beats = 0;
  int exp_waves = 0;
  int exp_wb_dropped = 0;
  int exp_tile_loads = 0;
  int exp_tile_stores = 0;

  // Every beat, for the directed tests
  typedef struct packed {
    int at_edge;
    int wave;
    int lane;
    bit last;
    int slots;
  } logged_t;

  logged_t beat_log[$];

  // Delivery log for the workload figure
  int delivered = 0;
  int delivery_edge[$];

  // Received beats and the shader model
  typedef struct packed {
    int wave;
    int lane;
    int slots;
    int arrival;
    int due;
    bit taken;
    logic [L-1:0][31:0] seq;
    logic [L-1:0][255:0] data;
  } rbeat_t;

  rbeat_t rbeats[$];
  int shader_fifo[$];
  int wb_pending[$];
  int shader_depth = 16;
  int shader_consume_percent = 100;
  int shader_delay_min = 48;
  int shader_delay_max = 48;
  bit shader_from_arrival = 1'b1;
  bit shader_hold = 1'b0;
  bit shader_random_order = 1'b0;
  int shader_mask_mode = 0;
  int credit_owed = 0;
  bit credits_granted = 1'b0;
  bit credit_hold = 1'b0;
  int credit_percent = 100;

  typedef struct packed {
    int at_edge;
    int source;
    logic [4:0] wave;
    logic [3:0] lane;
    logic [L-1:0] slots;
    logic [L-1:0][255:0] data;
    logic [L-1:0][31:0] mask;
  } wbdir_t;

  wbdir_t wb_directed[$];
  int wb_source = -1;
  bit wb_from_directed = 1'b0;

  // Quad source
  logic [47:0] offer_q[$];
  int quad_mode = 0;
  int quad_idle_percent = 0;
  int offer_count = 0;
  bit offer_directed = 1'b0;

  typedef struct packed {
    int at_edge;
    logic [7:0] valid;
    logic [7:0][47:0] desc;
  } qdir_t;

  qdir_t quad_directed[$];

  // Tile engine
  typedef struct packed {
    bit store;
    logic [9:0] pos;
    logic [255:0] data;
  } treq_t;

  treq_t tile_q[$];
  int tile_rsp_ready_percent = 100;
  bit tile_pause = 1'b0;
  int last_tile_accept = NEVER;
  int tile_accept_edges[$];

  // Reset tracking
  int core_fall_cycle = 0;
  int core_rise_cycle = -1;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  int ring_fall_cycle = 0;
  int ring_rise_cycle = -1;

  // Previous cycle's outputs
  logic prev_quad_ready = 1'b0;
  logic prev_wb_ready = 1'b0;
  logic prev_tls_req_ready = 1'b0;
  logic prev_tls_rsp_valid = 1'b0;
  logic [9:0] prev_rsp_index;
  logic [255:0] prev_rsp_data;
  bit rsp_seen = 1'b0;
  logic [9:0] rsp_hold_index;
  logic [255:0] rsp_hold_data;
  bit rd_seen = 1'b0;
  logic [5+4+1+10+L+4*L+10*L+24*L+256*L-1:0] rd_hold;
  int quiet_cycles = 0;
  bit idle_liveness_failed = 1'b0;
  int last_idle_cycle = NEVER;

  event tick_done;
  event ring_tick_done;

  function automatic bit core_out_of_reset(int at);
    return core_rise_cycle >= 0 && at >= core_rise_cycle + 2;
  endfunction

  function automatic int credit_at(int at_edge);
    if (at_edge < 0 || credit_cum.size() == 0)
      return 0;
    if (at_edge >= credit_cum.size())
      return credit_cum[credit_cum.size() - 1];
    return credit_cum[at_edge];
  endfunction

  function automatic logic [255:0] blend(logic [255:0] data, int seq);
    logic [31:0] salt;
    salt = (seq + 1) * 32'h9E37_79B1;
    return {data[247:0], data[255:248]} ^ {8{salt}};
  endfunction

  // Clear the bench's side at a core reset
  function automatic void bench_core_clear();
    foreach (releases[i])
      if (releases[i].at_edge >= cycle + 1)
        known[releases[i].pos] = 1'b0;
    foreach (tiles[i])
      if (tiles[i].done < 0)
        known[tiles[i].pos] = 1'b0;
    q.delete();
    mwin.delete();
    m_enter = 0;
    releases.delete();
    for (int pos = 0; pos < POSITIONS; pos++) begin
      mown[pos] = -1;
      pending_at[pos] = 0;
      load_done_at[pos] = NEVER;
    end
    accepted_count = 0;
    landed_count = 0;
    land_edges.delete();
    tiles.delete();
    open_stores.delete();
    stores_read.delete();
    last_store = -1;
    tile_next = 0;
    tile_held = -1;
    tile_active = -1;
    tile_scan_from = 0;
    read_banks_at.delete();
    write_banks_at.delete();
    ready_at.delete();
    idle_at.delete();
    for (int id = 0; id < WAVE_IDS; id++) begin
      w_alloc[id] = 1'b0;
      w_closed[id] = 1'b0;
      w_free_at[id] = NEVER;
      w_written[id] = '0;
      w_written_count[id] = 0;
      w_lanes[id] = 0;
    end
    wopen = -1;
    wlanes = 0;
    widle = 0;
    m_beats = 0;
    tmo_lo = 32;
    tmo_hi = 32;
    stall_min = 0;
    stall_max = 0;
    credits_total = 0;
    accepts_at.delete();
    picks_at.delete();
    quad_ready_at.delete();
    window_held = 0;
    window_checked_to = NEVER;
    window_ready_wrong = 1'b0;
    exp_quads_in = 0;
    exp_beats = 0;
    exp_waves = 0;
    exp_wb_dropped = 0;
    exp_tile_loads = 0;
    exp_tile_stores = 0;
    rbeats.delete();
    shader_fifo.delete();
    wb_pending.delete();
    wb_directed.delete();
    credit_owed = 0;
    credits_granted = 1'b0;
    quad_directed.delete();
    tile_q.delete();
    tile_accept_edges.delete();
    last_tile_accept = NEVER;
    offer_count = 0;
    offer_directed = 1'b0;
    wb_source = -1;
    wb_from_directed = 1'b0;
    rsp_seen = 1'b0;
    rd_seen = 1'b0;
    quiet_cycles = 0;
    quad_valid = '0;
    wb_valid = 1'b0;
    rd_credit = 1'b0;
    tls_req_valid = 1'b0;
  endfunction

  // Core cycle: inputs sampled at the edge that began it

  function automatic void accept_inputs();
    int c;
    c = cycle;

    if (rd_credit === 1'b1)
      credits_total++;
    while (credit_cum.size() < c)
      credit_cum.push_back(credit_cum.size() == 0 ? 0 : credit_cum[credit_cum.size() - 1]);
    credit_cum.push_back(credits_total);

    // Quads
    if (quad_valid != 0) begin
      if (prev_quad_ready === 1'b1) begin
        for (int slot = 0; slot < 8; slot++)
          if (quad_valid[slot]) begin
            quad_t entry;
            entry.desc = quad_desc[48 * slot +: 48];
            entry.accept = c;
            entry.pick = -1;
            entry.wave = -1;
            entry.lane = -1;
            entry.wb_edge = -1;
            entry.beat = -1;
            q.push_back(entry);
            pending_at[entry.desc[9:0]]++;
            accepted_count++;
            accepts_at[c] = (accepts_at.exists(c) ? accepts_at[c] : 0) + 1;
            exp_quads_in++;
            total_quads++;
          end
        if (offer_directed)
          void'(quad_directed.pop_front());
        else
          repeat (offer_count) void'(offer_q.pop_front());
      end else if (offer_directed) begin
        fail("directed quads were not accepted (quad_ready low)");
        void'(quad_directed.pop_front());
      end
    end

    // Write-back
    if (wb_valid === 1'b1) begin
      if (prev_wb_ready === 1'b1) begin
        accept_writeback(c);
        if (wb_from_directed)
          void'(wb_directed.pop_front());
        if (wb_source >= 0)
          foreach (wb_pending[i])
            if (wb_pending[i] == wb_source) begin
              wb_pending.delete(i);
              break;
            end
      end else if (wb_from_directed) begin
        fail("directed write-back was not accepted (wb_ready low)");
        void'(wb_directed.pop_front());
      end
    end

    // Tile request
    if (tls_req_valid === 1'b1 && prev_tls_req_ready === 1'b1)
      accept_tile_request(c);

    // Tile response taken
    if (prev_tls_rsp_valid === 1'b1 && tls_rsp_ready === 1'b1 && core_out_of_reset(c - 1))
      if (open_stores.size() > 0)
        tiles[open_stores.pop_front()].taken = c;

    // Landed write-backs
    while (land_edges.size() > 0 && land_edges[0] <= c) begin
      void'(land_edges.pop_front());
      landed_count++;
    end
  endfunction

  function automatic void accept_writeback(int c);
    for (int slot = 0; slot < L; slot++) begin
      int lane;
      int id;
      int seq;
      int pos;
      release_t entry;
      if (!wb_slot_valid[slot])
        continue;
      lane = int'(wb_lane) + slot;
      id = int'(wb_wave);
      if (!w_alloc[id] || lane >= WAVE_LANES || w_written[id][lane]) begin
        exp_wb_dropped++;
        total_dropped++;
        continue;
      end
      if (lane >= w_lanes[id]) begin
        fail($sformatf("bench sent a write-back for wave %0d lane %0d that was never read", id, lane));
        continue;
      end
      seq = w_seq[id][lane];
      pos = position_of(seq);
      w_written[id][lane] = 1'b1;
      w_written_count[id]++;
      w_last_wb[id] = c;
      q[seq].wb_edge = c;
      pending_at[pos]--;
      entry.at_edge = c + 2;
      entry.pos = pos;
      entry.seq = seq;
      releases.push_back(entry);
      land_edges.push_back(c + 2);
      write_banks_at[c + 2] = (write_banks_at.exists(c + 2) ? write_banks_at[c + 2] : 8'h00)
                              | (8'h01 << bank_of(pos[9:0]));
      shadow_write(pos, merge_row(shadow[pos], wb_data[256 * slot +: 256], wb_mask[32 * slot +: 32]));
      try_free(id);
    end
  endfunction

  function automatic void accept_tile_request(int c);
    tile_t entry;
    last_tile_accept = c;
    tile_accept_edges.push_back(c);
    entry.store = tls_req_store;
    entry.pos = int'(tls_req_index);
    entry.data = tls_req_data;
    entry.accept = c;
    entry.earlier_store = -1;
    entry.moved = -1;
    entry.start = -1;
    entry.done = -1;
    entry.visible = -1;
    entry.taken = -1;
    entry.row_known = 1'b0;
    entry.row = '0;
    entry.response = '0;
    if (entry.store) begin
      entry.earlier_store = last_store;
      last_store = tiles.size();
      open_stores.push_back(tiles.size());
      exp_tile_stores++;
    end else
      exp_tile_loads++;
    tiles.push_back(entry);
    total_tile++;
    if (tile_q.size() > 0)
      void'(tile_q.pop_front());
  endfunction

  // Ports that must be low in reset
  function automatic void check_reset_outputs();
    int c;
    c = cycle;
    if (c >= core_fall_cycle + 3 && (core_rise_cycle < 0 || c <= core_rise_cycle + 2)) begin
      if (quad_ready !== 1'b0) fail("quad_ready not low in reset");
      if (wb_ready !== 1'b0) fail("wb_ready not low in reset");
      if (tls_req_ready !== 1'b0) fail("tls_req_ready not low in reset");
      if (tls_rsp_valid !== 1'b0) fail("tls_rsp_valid not low in reset");
      if (tls_idle !== 1'b0) fail("tls_idle not low in reset");
    end
    if (c >= core_fall_cycle + 6 && (core_rise_cycle < 0 || c <= core_rise_cycle + 6))
      if (rd_valid !== 1'b0) fail("rd_valid not low in or just after reset");
    if (core_rise_cycle >= 0 && c >= core_rise_cycle + 3) begin
      if (wb_ready !== 1'b1) fail("wb_ready not high out of reset");
      if ($isunknown({quad_ready, tls_req_ready, tls_rsp_valid, tls_idle, rd_valid}))
        fail("unknown value on a control output out of reset");
    end
  endfunction

  // Tile port in cycle p, from the edge that began it: the access, the move
  // out of the pin register, then tls_req_ready, the store responses and
  // tls_idle against the stages. The start is decided with the pick.
  function automatic void tile_step(int p);
    bit pin_full;
    int open;

    // Access, at the first edge from the second after the start with the bank's port free
    if (tile_active >= 0 && p >= tiles[tile_active].start + 2) begin
      int pos;
      logic [7:0] busy;
      pos = tiles[tile_active].pos;
      if (tiles[tile_active].store)
        busy = read_banks_at.exists(p) ? read_banks_at[p] : 8'h00;
      else
        busy = write_banks_at.exists(p) ? write_banks_at[p] : 8'h00;
      if (busy[bank_of(pos[9:0])]) begin
        if (p == tiles[tile_active].start + 2)
          total_tile_delayed++;
      end else begin
        tiles[tile_active].done = p;
        if (tiles[tile_active].store) begin
          tiles[tile_active].row_known = known[pos];
          tiles[tile_active].row = shadow[pos];
          stores_read.push_back(tile_active);
          check_store_row(tile_active);
        end else begin
          shadow_write(pos, tiles[tile_active].data);
          load_done_at[pos] = p;
        end
        tile_active = -1;
      end
    end

    // Pin register to the held stage
    if (tile_held < 0 && tile_active < 0 && tile_next < tiles.size() && tiles[tile_next].accept < p) begin
      tiles[tile_next].moved = p;
      tile_held = tile_next;
      tile_next++;
    end

    // Ready while the pin register is empty and fewer than four stores are open
    pin_full = tile_next < tiles.size() && tiles[tile_next].accept <= p;
    while (tile_scan_from < tile_next && tiles[tile_scan_from].done >= 0
           && (!tiles[tile_scan_from].store
               || (tiles[tile_scan_from].taken >= 0 && tiles[tile_scan_from].taken <= p)))
      tile_scan_from++;
    open = 0;
    for (int i = tile_scan_from; i < tiles.size(); i++)
      if (tiles[i].store && tiles[i].accept <= p && (tiles[i].taken < 0 || tiles[i].taken > p))
        open++;
    if (p >= core_rise_cycle + 3 && ready_at.exists(p) && ready_at[p] !== (!pin_full && open < 4))
      fail($sformatf("tls_req_ready %b in cycle %0d, expected %b (pin register %s, %0d stores open)",
                     ready_at[p], p, !pin_full && open < 4, pin_full ? "full" : "empty", open));

    // A response is on the port three edges after its read, unless an earlier one still waits
    while (stores_read.size() > 0 && tiles[stores_read[0]].done + 3 <= p) begin
      int index;
      int earlier;
      bit waiting;
      index = stores_read.pop_front();
      earlier = tiles[index].earlier_store;
      waiting = earlier >= 0 && (tiles[earlier].taken < 0 || tiles[earlier].taken > p);
      if (!waiting && tiles[index].visible != p)
        fail($sformatf("store of %03h read at edge %0d answered at %0d, expected %0d", tiles[index].pos,
                       tiles[index].done, tiles[index].visible, p));
    end

    if (idle_at.exists(p) && idle_at[p] === 1'b1 && (pin_full || tile_held >= 0 || tile_active >= 0))
      fail($sformatf("tls_idle high in cycle %0d with a tile request held", p));

    read_banks_at.delete(p);
    write_banks_at.delete(p);
    ready_at.delete(p);
    idle_at.delete(p);
  endfunction

  // Choose the expected beat: oldest eligible per bank, then the oldest of those
  function automatic void choose_beat(ref int elig[$], input int state, input int lanes,
                                      ref int chosen[$]);
    bit [7:0] banks_used;
    int limit;
    banks_used = '0;
    limit = (WAVE_LANES - lanes < L) ? WAVE_LANES - lanes : L;
    chosen.delete();
    foreach (elig[i]) begin
      int bank;
      if (int'(state_of(elig[i])) != state)
        continue;
      bank = int'(bank_of(position_of(elig[i])));
      if (banks_used[bank])
        continue;
      banks_used[bank] = 1'b1;
      if (chosen.size() < limit)
        chosen.push_back(elig[i]);
    end
  endfunction

  localparam int DUE_NONE = 0;
  localparam int DUE_OPEN = 1;
  localparam int DUE_QUADS = 2;
  localparam int DUE_CLOSE = 3;
  localparam int DUE_CLOSE_OR_QUADS = 4;
  localparam int DUE_CLOSE_OR_NONE = 5;

  function automatic void model_step(int p);
    int elig[$];
    int expected[$];
    int observed[$];
    int due;
    int strict_credit;
    int generous_credit;
    bit seen;
    int slots;
    bit certain_free;
    bit possible_free;
    int tmin;
    int tmax;
    bit bad_slots;

    // Window entry and landed write-backs at edge p
    while (m_enter < q.size() && q[m_enter].accept <= p - 1) begin
      mwin.push_back(m_enter);
      m_enter++;
    end
    for (int i = 0; i < releases.size(); ) begin
      if (releases[i].at_edge <= p) begin
        if (mown[releases[i].pos] == releases[i].seq)
          mown[releases[i].pos] = -1;
        releases.delete(i);
      end else
        i++;
    end
    if (mwin.size() > WINDOW_ENTRIES)
      fail($sformatf("window holds %0d quads in cycle %0d", mwin.size(), p));
    exact_steps++;
    tile_step(p);

    // The held request keeps its position out up to its start cycle, the tile
    // port's access from the edge after the start to the edge that ends it.
    held_position = (tile_held >= 0) ? tiles[tile_held].pos : -1;
    taken_position = (tile_active >= 0) ? tiles[tile_active].pos : -1;
    foreach (mwin[i]) begin
      int pos;
      bit first;
      pos = int'(position_of(mwin[i]));
      first = 1'b1;
      for (int j = 0; j < i; j++)
        if (int'(position_of(mwin[j])) == pos)
          first = 1'b0;
      if (first && mown[pos] < 0 && pos != held_position && pos != taken_position)
        elig.push_back(mwin[i]);
    end

    // Start in the first cycle from the move in which the position is clear
    if (tile_held >= 0) begin
      if (mown[held_position] < 0) begin
        tiles[tile_held].start = p;
        tile_active = tile_held;
        tile_held = -1;
      end else if (tiles[tile_held].moved == p)
        total_tile_waited++;
    end

    strict_credit = credit_at(p - 1) - m_beats;
    generous_credit = credit_at(p) - m_beats;
    certain_free = lowest_free(p - 4) >= 0;
    possible_free = lowest_free(p) >= 0;
    tmin = (tmo_lo < 1) ? 1 : tmo_lo;
    tmax = (tmo_hi < 1) ? 1 : tmo_hi;

    // What the pick rule asks for in cycle p
    if (wopen < 0)
      due = (elig.size() > 0) ? DUE_OPEN : DUE_NONE;
    else begin
      bit other_state;
      bit none_eligible;
      other_state = elig.size() > 0 && int'(state_of(elig[0])) != wstate;
      none_eligible = mwin.size() > 0 && elig.size() == 0;
      if (other_state || none_eligible || widle >= tmax)
        due = DUE_CLOSE;
      else if (widle >= tmin)
        due = (elig.size() > 0) ? DUE_CLOSE_OR_QUADS : DUE_CLOSE_OR_NONE;
      else
        due = (elig.size() > 0) ? DUE_QUADS : DUE_NONE;
    end

    // What the port shows four cycles later
    seen = rd_valid === 1'b1;
    slots = 0;
    bad_slots = 1'b0;
    if (seen) begin
      if ($isunknown(rd_slot_valid) || $isunknown({rd_wave, rd_lane, rd_last, rd_state})) begin
        fail("unknown value in a beat's wave fields");
        bad_slots = 1'b1;
      end else begin
        while (slots < L && rd_slot_valid[slots])
          slots++;
        for (int s = slots; s < L; s++)
          if (rd_slot_valid[s]) begin
            fail($sformatf("rd_slot_valid %b is not filled from slot 0", rd_slot_valid));
            bad_slots = 1'b1;
          end
      end
      if (!bad_slots)
        for (int s = 0; s < slots; s++) begin
          int pos;
          int found;
          pos = int'(rd_position[10 * s +: 10]);
          found = -1;
          foreach (mwin[i])
            if (found < 0 && int'(position_of(mwin[i])) == pos) begin
              found = mwin[i];
              foreach (observed[k])
                if (observed[k] == found)
                  found = -2;
            end
          if (found < 0) begin
            fail($sformatf("beat slot %0d position %03h is not the oldest waiting quad there", s, pos));
            bad_slots = 1'b1;
          end else
            observed.push_back(found);
        end
      if (generous_credit <= 0)
        fail($sformatf("beat sent with no credit (picked in cycle %0d)", p));
    end

    if (!bad_slots) begin
      case (due)
        DUE_NONE:
          if (seen)
            fail($sformatf("beat in cycle %0d with nothing due", p));
        DUE_OPEN:
          if (!seen) begin
            if (strict_credit > 0 && certain_free)
              fail($sformatf("no wave opened in cycle %0d with an eligible quad, a credit and a free ID", p));
          end else if (slots == 0)
            fail("empty beat with no wave open");
          else begin
            choose_beat(elig, int'(state_of(elig[0])), 0, expected);
            compare_slots(expected, observed, p);
          end
        DUE_QUADS, DUE_CLOSE_OR_QUADS:
          if (!seen) begin
            if (strict_credit > 0)
              fail($sformatf("no beat in cycle %0d with eligible quads of the open wave's state and a credit", p));
          end else if (slots > 0) begin
            choose_beat(elig, wstate, wlanes, expected);
            compare_slots(expected, observed, p);
          end else if (due == DUE_QUADS)
            fail($sformatf("closing beat in cycle %0d with no closing rule met", p));
        DUE_CLOSE:
          if (!seen) begin
            if (strict_credit > 0)
              fail($sformatf("no closing beat in cycle %0d with a closing rule met and a credit", p));
          end else if (slots > 0)
            fail($sformatf("quads picked in cycle %0d, where the wave had to close", p));
        DUE_CLOSE_OR_NONE:
          if (seen && slots > 0)
            fail($sformatf("quads picked in cycle %0d with none eligible", p));
        default: ;
      endcase
    end

    // Credit stalls
    begin
      bit due_certain;
      bit due_possible;
      due_certain = (due == DUE_QUADS || due == DUE_CLOSE || due == DUE_CLOSE_OR_QUADS)
                    || (due == DUE_OPEN && certain_free);
      due_possible = due != DUE_NONE && (due != DUE_OPEN || possible_free);
      if (due_certain && generous_credit <= 0)
        stall_min++;
      if (due_possible && strict_credit <= 0)
        stall_max++;
    end

    if (seen && !bad_slots)
      apply_beat(p, observed, slots);

    if (wopen >= 0) begin
      if (seen && slots > 0)
        widle = 0;
      else
        widle++;
    end else
      widle = 0;

    check_window_room(p);
  endfunction

  // quad_ready in the cycle that edge e begins is high exactly while the quads
  // accepted up to e, less those picked at edges before e, are at most 24. A
  // pick in cycle p is made at edge p + 1, so with the picks known up to
  // cycle p the edges up to p + 2 can be checked. Only the first cycle of each
  // stretch of wrong values is reported.
  function automatic void check_window_room(int p);
    int first;
    first = (window_checked_to >= core_rise_cycle + 3) ? window_checked_to + 1 : core_rise_cycle + 3;
    for (int e = first; e <= p + 2; e++) begin
      bit expected;
      if (accepts_at.exists(e)) begin
        window_held += accepts_at[e];
        accepts_at.delete(e);
      end
      if (picks_at.exists(e - 2)) begin
        window_held -= picks_at[e - 2];
        picks_at.delete(e - 2);
      end
      expected = window_held <= READY_HELD_LIMIT;
      if (quad_ready_at.exists(e)) begin
        window_ready_checked++;
        if (quad_ready_at[e] !== expected) begin
          if (!window_ready_wrong)
            fail($sformatf("quad_ready %b in cycle %0d, expected %b with %0d quads held at its edge",
                           quad_ready_at[e], e, expected, window_held));
          window_ready_wrong = 1'b1;
          window_ready_misses++;
        end else
          window_ready_wrong = 1'b0;
        quad_ready_at.delete(e);
      end
      window_checked_to = e;
    end
  endfunction

  function automatic void compare_slots(ref int expected[$], ref int observed[$], input int p);
    string text;
    bit same;
    same = expected.size() == observed.size();
    foreach (expected[i])
      if (i < observed.size() && expected[i] != observed[i])
        same = 1'b0;
    if (!same) begin
      text = $sformatf("beat picked in cycle %0d holds quads", p);
      foreach (observed[i])
        text = {text, $sformatf(" %0d", observed[i])};
      text = {text, ", expected"};
      foreach (expected[i])
        text = {text, $sformatf(" %0d", expected[i])};
      fail(text);
    end
  endfunction

  // Structural checks of a beat, and the bench's state after it
  function automatic void apply_beat(int p, ref int observed[$], input int slots);
    int id;
    int lane0;
    bit [7:0] banks;
    rbeat_t beat;
    id = int'(rd_wave);
    m_beats++;
    exp_beats++;
    total_beats++;
    if (slots == 0)
      total_closing++;
    begin
      logged_t entry;
      entry.at_edge = cycle;
      entry.wave = id;
      entry.lane = int'(rd_lane);
      entry.last = rd_last;
      entry.slots = slots;
      beat_log.push_back(entry);
    end
    if (slots == 0) begin
      if (wopen < 0)
        fail("closing beat with no wave open");
      else begin
        if (id != wopen) fail($sformatf("closing beat for wave %0d, open wave is %0d", id, wopen));
        if (int'(rd_lane) != wlanes % 16)
          fail($sformatf("closing beat rd_lane %0d, lanes sent %0d", rd_lane, wlanes));
        if (rd_last !== 1'b1) fail("closing beat without rd_last");
        if (int'(rd_state) != wstate) fail("closing beat rd_state differs from the wave's state");
        close_wave(wopen, p);
      end
      check_empty_slots(0);
      shader_fifo.push_back(-1);
      return;
    end

    if (wopen < 0) begin
      int lowest;
      if (w_alloc[id] || w_free_at[id] > p)
        fail($sformatf("wave opened with ID %0d, which is not free", id));
      for (int j = 0; j < id; j++)
        if (!w_alloc[j] && w_free_at[j] <= p - 4)
          fail($sformatf("wave opened with ID %0d while the lower ID %0d was free", id, j));
      if (rd_lane !== 4'd0) fail("first beat of a wave with rd_lane not 0");
      wopen = id;
      wstate = int'(state_of(observed[0]));
      wlanes = 0;
      widle = 0;
      w_alloc[id] = 1'b1;
      w_closed[id] = 1'b0;
      w_lanes[id] = 0;
      w_state[id] = wstate;
      w_written[id] = '0;
      w_written_count[id] = 0;
      w_last_wb[id] = NEVER;
    end else begin
      if (id != wopen) fail($sformatf("beat for wave %0d while wave %0d is open", id, wopen));
      if (int'(rd_lane) != wlanes)
        fail($sformatf("beat rd_lane %0d, lanes sent %0d", rd_lane, wlanes));
    end
    if (int'(rd_state) != wstate) fail("rd_state differs from the wave's state");
    if (wlanes + slots > WAVE_LANES) fail("wave longer than 16 lanes");
    if (rd_last !== ((wlanes + slots) >= WAVE_LANES))
      fail($sformatf("rd_last %b with %0d lanes after the beat", rd_last, wlanes + slots));

    banks = '0;
    lane0 = wlanes;
    beat.wave = wopen;
    beat.lane = lane0;
    beat.slots = slots;
    beat.arrival = cycle;
    beat.due = -1;
    beat.taken = 1'b0;
    for (int s = 0; s < slots; s++) begin
      int seq;
      int pos;
      int bank;
      logic [255:0] value;
      seq = observed[s];
      pos = int'(position_of(seq));
      bank = int'(bank_of(pos));
      if (banks[bank]) fail($sformatf("two quads of one beat in bank %0d", bank));
      banks[bank] = 1'b1;
      if (s > 0 && seq < observed[s - 1]) fail("beat slots not in age order");
      if (int'(state_of(seq)) != wstate) fail("quad of another state in the wave");
      if (mown[pos] >= 0)
        fail($sformatf("quad %0d picked while its position %03h is in flight (quad %0d)", seq, pos, mown[pos]));
      if (pos == held_position || pos == taken_position)
        fail($sformatf("quad %0d picked at position %03h of a tile request", seq, pos));
      if (load_done_at[pos] == p)
        total_loads_read++;
      if (rd_coverage[4 * s +: 4] !== q[seq].desc[13:10]) fail($sformatf("slot %0d coverage wrong", s));
      if (rd_primitive[24 * s +: 24] !== q[seq].desc[47:24]) fail($sformatf("slot %0d primitive_id wrong", s));
      value = rd_data[256 * s +: 256];
      if (!read_check(pos, value))
        fail($sformatf("slot %0d (quad %0d, position %03h) rd_data %h, expected %h", s, seq, pos,
                       value, shadow[pos]));
      foreach (mwin[i])
        if (mwin[i] == seq) begin
          mwin.delete(i);
          break;
        end
      mown[pos] = seq;
      q[seq].pick = p;
      q[seq].wave = wopen;
      q[seq].lane = lane0 + s;
      q[seq].beat = rbeats.size();
      w_seq[wopen][lane0 + s] = seq;
      beat.seq[s] = seq;
      beat.data[s] = value;
      delivered++;
      delivery_edge.push_back(cycle);
    end
    check_empty_slots(slots);
    picks_at[p] = slots;
    read_banks_at[p + 2] = banks;
    wlanes += slots;
    w_lanes[wopen] = wlanes;
    rbeats.push_back(beat);
    shader_fifo.push_back(rbeats.size() - 1);
    if (wlanes >= WAVE_LANES)
      close_wave(wopen, p);
  endfunction

  function automatic void check_empty_slots(int first);
    for (int s = first; s < L; s++)
      if (rd_coverage[4 * s +: 4] !== '0 || rd_position[10 * s +: 10] !== '0
          || rd_primitive[24 * s +: 24] !== '0 || rd_data[256 * s +: 256] !== '0)
        fail($sformatf("empty slot %0d of a beat is not zero", s));
  endfunction

  function automatic void close_wave(int id, int p);
    w_closed[id] = 1'b1;
    w_close[id] = p;
    wopen = -1;
    wlanes = 0;
    exp_waves++;
    try_free(id);
  endfunction

  function automatic void check_read_hold();
    logic [$bits(rd_hold)-1:0] now;
    now = {rd_wave, rd_lane, rd_last, rd_state, rd_slot_valid, rd_coverage, rd_position,
           rd_primitive, rd_data};
    if (!core_out_of_reset(cycle))
      return;
    if (rd_valid === 1'b1) begin
      rd_seen = 1'b1;
      rd_hold = now;
    end else if (rd_seen && now !== rd_hold)
      fail("rd_ outputs changed between beats");
  endfunction

  // North port checks
  function automatic void check_tile_port();
    int c;
    c = cycle;
    if (!core_out_of_reset(c - 1))
      return;
    ready_at[c] = tls_req_ready;
    if (tls_rsp_valid === 1'b1) begin
      if (open_stores.size() == 0)
        fail("tile response with no store outstanding");
      else if (tiles[open_stores[0]].visible < 0) begin
        int index;
        index = open_stores[0];
        tiles[index].visible = c;
        tiles[index].response = tls_rsp_data;
        if (int'(tls_rsp_index) != tiles[index].pos)
          fail($sformatf("tile response index %03h, expected %03h", tls_rsp_index, tiles[index].pos));
        check_store_row(index);
      end
      if (prev_tls_rsp_valid === 1'b1 && tls_rsp_ready !== 1'b1)
        if (tls_rsp_index !== prev_rsp_index || tls_rsp_data !== prev_rsp_data)
          fail("tile response changed while held");
      rsp_seen = 1'b1;
      rsp_hold_index = tls_rsp_index;
      rsp_hold_data = tls_rsp_data;
    end else begin
      if (prev_tls_rsp_valid === 1'b1 && tls_rsp_ready !== 1'b1)
        fail("tile response withdrawn before it was taken");
      if (rsp_seen && (tls_rsp_index !== rsp_hold_index || tls_rsp_data !== rsp_hold_data))
        fail("tls_rsp_index or tls_rsp_data changed while tls_rsp_valid is low");
    end
  endfunction

  function automatic void check_idle();
    int c;
    bit quiet;
    c = cycle;
    if (!core_out_of_reset(c))
      return;
    if (tls_idle === 1'b1) begin
      if (accepted_count != landed_count)
        fail($sformatf("tls_idle high with %0d quads not yet written", accepted_count - landed_count));
      if (last_tile_accept >= c - 1)
        fail("tls_idle high right after a tile request was accepted");
      last_idle_cycle = c;
    end
    idle_at[c] = tls_idle;
    quiet = accepted_count == landed_count && offer_q.size() == 0 && quad_directed.size() == 0
            && tile_q.size() == 0 && last_tile_accept < c - 20 && quad_valid == 0
            && tls_req_valid !== 1'b1;
    quiet_cycles = quiet ? quiet_cycles + 1 : 0;
    if (quiet_cycles > 12 && tls_idle !== 1'b1 && !idle_liveness_failed) begin
      fail("tls_idle stays low with nothing held in the block");
      idle_liveness_failed = 1'b1;
    end
  endfunction

  // Shader: buffer of beats, credits and write-backs
  function automatic void shader_tick();
    int c;
    c = cycle;
    if (!core_out_of_reset(c) || core_rst_n !== 1'b1)
      return;
    if (!credits_granted && wb_ready === 1'b1) begin
      credits_granted = 1'b1;
      credit_owed += shader_depth;
    end
    if (shader_fifo.size() > shader_depth)
      fail($sformatf("shader buffer holds %0d beats, more than its %0d credits", shader_fifo.size(),
                     shader_depth));
    if (shader_fifo.size() > 0 && random_chance(shader_consume_percent)) begin
      int index;
      index = shader_fifo.pop_front();
      credit_owed++;
      if (index >= 0 && !rbeats[index].taken) begin
        if (!shader_hold) begin
          int delay;
          delay = shader_delay_min + random_below(shader_delay_max - shader_delay_min + 1);
          rbeats[index].due = (shader_from_arrival ? rbeats[index].arrival : c) + delay;
        end
        wb_pending.push_back(index);
      end
    end
  endfunction

  function automatic logic [31:0] shader_mask(int seq);
    case (shader_mask_mode)
      0: return '1;
      default: begin
        int roll;
        roll = random_below(100);
        if (roll < 12) return '0;
        if (roll < 50) return '1;
        return random_next();
      end
    endcase
  endfunction

  // Drive inputs for the next edge
  function automatic void drive_inputs();
    int c;
    c = cycle;
    quad_valid = '0;
    wb_valid = 1'b0;
    rd_credit = 1'b0;
    tls_req_valid = 1'b0;
    offer_count = 0;
    offer_directed = 1'b0;
    wb_source = -1;
    wb_from_directed = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      quad_desc[48 * slot +: 48] = {random_next(), random_next()};
    if (core_rst_n !== 1'b1)
      return;

    // Quads
    if (quad_directed.size() > 0 && quad_directed[0].at_edge <= c + 1) begin
      if (quad_directed[0].at_edge < c + 1)
        fail("directed quads scheduled in the past");
      quad_valid = quad_directed[0].valid;
      for (int slot = 0; slot < 8; slot++)
        if (quad_valid[slot])
          quad_desc[48 * slot +: 48] = quad_directed[0].desc[slot];
      offer_directed = 1'b1;
    end else if (quad_mode != 0 && offer_q.size() > 0 && quad_directed.size() == 0) begin
      logic [7:0] pattern;
      if (quad_mode == 1)
        pattern = 8'hff;
      else if (random_chance(quad_idle_percent))
        pattern = '0;
      else
        pattern = random_next();
      for (int slot = 0; slot < 8; slot++)
        if (pattern[slot] && offer_count < offer_q.size()) begin
          quad_valid[slot] = 1'b1;
          quad_desc[48 * slot +: 48] = offer_q[offer_count];
          offer_count++;
        end
    end

    // Write-back
    for (int slot = 0; slot < L; slot++) begin
      wb_data[256 * slot +: 256] = random_row();
      wb_mask[32 * slot +: 32] = random_next();
    end
    if (wb_directed.size() > 0 && wb_directed[0].at_edge <= c + 1) begin
      wbdir_t entry;
      entry = wb_directed[0];
      if (entry.at_edge < c + 1)
        fail("directed write-back scheduled in the past");
      wb_valid = 1'b1;
      wb_wave = entry.wave;
      wb_lane = entry.lane;
      wb_slot_valid = entry.slots;
      for (int slot = 0; slot < L; slot++)
        if (entry.slots[slot]) begin
          wb_data[256 * slot +: 256] = entry.data[slot];
          wb_mask[32 * slot +: 32] = entry.mask[slot];
        end
      wb_source = entry.source;
      wb_from_directed = 1'b1;
    end else begin
      int choice;
      int ready[$];
      foreach (wb_pending[i])
        if (rbeats[wb_pending[i]].due >= 0 && rbeats[wb_pending[i]].due <= c + 1)
          ready.push_back(wb_pending[i]);
      choice = -1;
      if (ready.size() > 0)
        choice = shader_random_order ? ready[random_below(ready.size())] : ready[0];
      if (choice >= 0) begin
        rbeat_t beat;
        beat = rbeats[choice];
        wb_valid = 1'b1;
        wb_wave = beat.wave[4:0];
        wb_lane = beat.lane[3:0];
        wb_slot_valid = '0;
        for (int slot = 0; slot < beat.slots; slot++) begin
          wb_slot_valid[slot] = 1'b1;
          wb_data[256 * slot +: 256] = blend(beat.data[slot], int'(beat.seq[slot]));
          wb_mask[32 * slot +: 32] = shader_mask(int'(beat.seq[slot]));
        end
        wb_source = choice;
      end
    end

    // Credits, only once wb_ready has been seen
    if (credits_granted && !credit_hold && credit_owed > 0 && random_chance(credit_percent)) begin
      rd_credit = 1'b1;
      credit_owed--;
    end

    // Tile requests
    if (!tile_pause && tile_q.size() > 0) begin
      tls_req_valid = 1'b1;
      tls_req_store = tile_q[0].store;
      tls_req_index = tile_q[0].pos;
      tls_req_data = tile_q[0].data;
    end else begin
      tls_req_store = random_next();
      tls_req_index = random_next();
      tls_req_data = random_row();
    end
    tls_rsp_ready = random_chance(tile_rsp_ready_percent);
  endfunction

  function automatic void remember_outputs();
    prev_quad_ready = quad_ready;
    prev_wb_ready = wb_ready;
    prev_tls_req_ready = tls_req_ready;
    prev_tls_rsp_valid = tls_rsp_valid;
    prev_rsp_index = tls_rsp_index;
    prev_rsp_data = tls_rsp_data;
  endfunction

  function automatic void core_tick();
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog: cycle limit of the test reached");
      if (errors == 0) errors = 1;
      $display("BENCH FAIL %0d errors", errors);
      $finish(0);
    end
    accept_inputs();
    check_reset_outputs();
    if (core_rise_cycle >= 0 && cycle >= core_rise_cycle + 3)
      quad_ready_at[cycle] = quad_ready;
    if (model_on && cycle - 4 >= model_start)
      model_step(cycle - 4);
    check_read_hold();
    check_tile_port();
    check_idle();
    shader_tick();
    drive_inputs();
    remember_outputs();
  endfunction

  always @(negedge core_clk) begin
    core_tick();
    ->tick_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick_done);
  endtask

  // Ring master and monitor
  typedef struct {
    bit valid;
    logic [31:0] data;
    int tag;
    realtime at;
  } rsent_t;

  rsent_t no_flit = '{valid: 1'b0, data: '0, tag: 0, at: 0.0};

  rsent_t ring_sent[int];
  logic [31:0] ring_tx_q[$];
  int ring_tx_tag[$];
  logic [31:0] ring_responses[int];
  int ring_tag_next = 1;
  int ring_done_edge = NEVER;

  function automatic bit core_reset_certain(realtime at);
    return core_rst_n_low_at(at) && at - core_fall_time >= 3.0 * ring_period_ns;
  endfunction

  function automatic bit core_rst_n_low_at(realtime at);
    return core_fall_time <= at && (core_rise_time < core_fall_time || core_rise_time > at);
  endfunction

  function automatic bit core_running_certain(realtime at);
    return core_rise_time > core_fall_time && at - core_rise_time >= 4.0 * ring_period_ns
           && core_rst_n === 1'b1;
  endfunction

  function automatic void ring_tick();
    int k;
    rsent_t sent;
    bit checked;
    k = ++ring_cycle;

    // Output loaded at edge k
    if (k >= ring_fall_cycle + 3 && (ring_rise_cycle < 0 || k <= ring_rise_cycle + 2))
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not low in ring reset");
    checked = ring_rise_cycle >= 0 && k > ring_rise_cycle + 4 && ring_rst_n === 1'b1;
    sent = no_flit;
    if (ring_sent.exists(k - 2))
      sent = ring_sent[k - 2];
    if (checked) begin
      if (ring_out_valid !== 1'b1 && ring_out_data !== '0)
        fail("ring_out_data not zero while ring_out_valid is low");
      if (!sent.valid) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring flit %h out with none sent two cycles before", ring_out_data));
      end else if (ring_out_valid !== 1'b1)
        fail($sformatf("flit %h sent at ring at_edge %0d did not come out at at_edge %0d", sent.data, k - 2, k));
      else begin
        logic [3:0] opcode;
        logic [3:0] hops;
        opcode = sent.data[31:28];
        hops = sent.data[27:24];
        if ((opcode == OP_READ || opcode == OP_WRITE) && hops == 0)
          check_ring_answer(sent, k);
        else if (opcode == OP_READ || opcode == OP_WRITE) begin
          if (ring_out_data !== {opcode, hops - 4'd1, sent.data[23:0]})
            fail($sformatf("request %h forwarded as %h", sent.data, ring_out_data));
        end else if (ring_out_data !== sent.data)
          fail($sformatf("flit %h forwarded as %h", sent.data, ring_out_data));
      end
    end
    if (ring_sent.exists(k - 2))
      ring_sent.delete(k - 2);

    // Flit for edge k + 1
    ring_in_valid = 1'b0;
    ring_in_data = random_next();
    if (ring_rst_n === 1'b1 && ring_rise_cycle >= 0 && k >= ring_rise_cycle + 4 && ring_tx_q.size() > 0) begin
      rsent_t entry;
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_q.pop_front();
      entry.valid = 1'b1;
      entry.data = ring_in_data;
      entry.tag = ring_tx_tag.pop_front();
      entry.at = $realtime + ring_period_ns / 2.0;
      ring_sent[k + 1] = entry;
    end
  endfunction

  function automatic void check_ring_answer(rsent_t sent, int k);
    logic [3:0] opcode;
    logic [3:0] answer;
    opcode = sent.data[31:28];
    answer = ring_out_data[31:28];
    if (ring_out_data[27:24] !== 4'd0 || ring_out_data[23:16] !== sent.data[23:16])
      fail($sformatf("answer %h to %h lacks hops 0 or the address", ring_out_data, sent.data));
    if (opcode == OP_WRITE && !(answer inside {OP_DONE, OP_BUSY, OP_IN_RESET}))
      fail($sformatf("write answered with opcode %0d", answer));
    if (opcode == OP_READ && !(answer inside {OP_DATA, OP_BUSY, OP_IN_RESET}))
      fail($sformatf("read answered with opcode %0d", answer));
    if (core_reset_certain(sent.at) && answer !== OP_IN_RESET)
      fail($sformatf("request %h during core reset answered %h", sent.data, ring_out_data));
    if (core_running_certain(sent.at) && answer === OP_IN_RESET)
      fail($sformatf("request %h answered IN_RESET with the core out of reset", sent.data));
    if (k - 2 - ring_done_edge <= 2 && answer !== OP_BUSY && answer !== OP_IN_RESET)
      fail($sformatf("request %h right after an access started was answered %h", sent.data, ring_out_data));
    if (answer === OP_DONE)
      ring_done_edge = k - 2;
    if (sent.tag > 0)
      ring_responses[sent.tag] = ring_out_data;
  endfunction

  always @(negedge ring_clk) begin
    ring_tick();
    ->ring_tick_done;
  end

  // Register access over the ring
  task automatic ring_request(input logic [31:0] request, output logic [31:0] response);
    int tag;
    int waited;
    tag = ring_tag_next++;
    ring_tx_q.push_back(request);
    ring_tx_tag.push_back(tag);
    waited = 0;
    while (!ring_responses.exists(tag)) begin
      @(ring_tick_done);
      waited++;
      if (waited > 40) begin
        fail($sformatf("no ring answer to %h", request));
        response = '0;
        return;
      end
    end
    response = ring_responses[tag];
    ring_responses.delete(tag);
  endtask

  task automatic ring_burst(input logic [31:0] requests[$], output logic [31:0] answers[$]);
    int first_tag;
    first_tag = ring_tag_next;
    foreach (requests[i]) begin
      ring_tx_q.push_back(requests[i]);
      ring_tx_tag.push_back(ring_tag_next);
      ring_tag_next++;
    end
    answers.delete();
    foreach (requests[i]) begin
      int waited;
      waited = 0;
      while (!ring_responses.exists(first_tag + i) && waited <= 60) begin
        @(ring_tick_done);
        waited++;
      end
      if (ring_responses.exists(first_tag + i)) begin
        answers.push_back(ring_responses[first_tag + i]);
        ring_responses.delete(first_tag + i);
      end else begin
        fail($sformatf("no ring answer to %h", requests[i]));
        answers.push_back('0);
      end
    end
  endtask

  task automatic ring_send(logic [31:0] request);
    ring_tx_q.push_back(request);
    ring_tx_tag.push_back(0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] response;
    for (int tries = 0; tries < 300; tries++) begin
      ring_request(flit(OP_READ, 4'd0, address, 16'd0), response);
      if (response[31:28] == OP_DATA) begin
        value = response[15:0];
        return;
      end
      repeat (2) @(ring_tick_done);
    end
    fail($sformatf("read of register %02h did not complete", address));
    value = 'x;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    logic [31:0] response;
    for (int tries = 0; tries < 300; tries++) begin
      ring_request(flit(OP_WRITE, 4'd0, address, value), response);
      if (response[31:28] == OP_DONE)
        return;
      repeat (2) @(ring_tick_done);
    end
    fail($sformatf("write of register %02h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s read %04h, expected %04h", name, value, expected));
  endtask

  // Settle a register access: a later read of the same register shows the write.
  task automatic set_timeout(int value);
    logic [15:0] readback;
    tmo_lo = (tmo_lo < value) ? tmo_lo : value;
    tmo_hi = (tmo_hi > value) ? tmo_hi : value;
    reg_write(REG_TIMEOUT, value[15:0]);
    reg_read(REG_TIMEOUT, readback);
    if (readback !== value[15:0])
      fail($sformatf("TIMEOUT read back %04h after writing %04h", readback, value));
    tmo_lo = value;
    tmo_hi = value;
  endtask

  task automatic check_counters(string where);
    logic [15:0] value;
    int free_waves;
    reg_expect(REG_QUADS_IN, exp_quads_in[15:0], {"QUADS_IN ", where});
    reg_expect(REG_BEATS_OUT, exp_beats[15:0], {"BEATS_OUT ", where});
    reg_expect(REG_WAVES_OUT, exp_waves[15:0], {"WAVES_OUT ", where});
    reg_expect(REG_WB_DROPPED, exp_wb_dropped[15:0], {"WB_DROPPED ", where});
    reg_expect(REG_TILE_LOADS, exp_tile_loads[15:0], {"TILE_LOADS ", where});
    reg_expect(REG_TILE_STORES, exp_tile_stores[15:0], {"TILE_STORES ", where});
    reg_expect(REG_CREDITS, 16'(credits_total - m_beats), {"CREDITS ", where});
    free_waves = WAVE_IDS - allocated_waves();
    reg_expect(REG_FREE_WAVES, free_waves[15:0], {"FREE_WAVES ", where});
    reg_expect(REG_STATUS, {14'd0, wopen >= 0, tls_idle === 1'b1}, {"STATUS ", where});
    reg_read(REG_CREDIT_STALLS, value);
    if (int'(value) < stall_min || int'(value) > stall_max)
      fail($sformatf("CREDIT_STALLS %0d %s, expected %0d to %0d", value, where, stall_min, stall_max));
  endtask

  // Wait until every quad is written back, every wave closed and the block idle.
  task automatic wait_drain(int limit);
    int start;
    start = cycle;
    forever begin
      if (offer_q.size() == 0 && quad_directed.size() == 0 && accepted_count == landed_count
          && m_enter == q.size() && mwin.size() == 0 && wopen < 0 && tile_q.size() == 0
          && open_stores.size() == 0 && wb_pending.size() == 0 && wb_directed.size() == 0
          && shader_fifo.size() == 0 && tls_idle === 1'b1 && tile_next == tiles.size()
          && tile_held < 0 && tile_active < 0 && cycle > last_tile_accept + 2)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d offered, %0d in window, %0d not written, wave %0d open",
                       limit, offer_q.size(), mwin.size(), accepted_count - landed_count, wopen));
        foreach (q[seq])
          if (q[seq].wb_edge < 0)
            $display("  quad %0d primitive %0d position %03h accepted %0d picked %0d wave %0d lane %0d not written back",
                     seq, q[seq].desc[47:24], q[seq].desc[9:0], q[seq].accept, q[seq].pick, q[seq].wave, q[seq].lane);
        $display("  %0d beats pending write-back, %0d in the shader buffer, %0d stores open, %0d tile requests not done, tls_idle %b",
                 wb_pending.size(), shader_fifo.size(), open_stores.size(), tiles.size() - tile_scan_from, tls_idle);
        return;
      end
      @(tick_done);
    end
    wait_cycles(6);
  endtask

  // Write-backs held by the test
  task automatic release_held(int delay);
    foreach (wb_pending[i])
      if (rbeats[wb_pending[i]].due < 0)
        rbeats[wb_pending[i]].due = cycle + 1 + delay;
  endtask

  function automatic int beat_of_primitive(int primitive_id);
    foreach (q[seq])
      if (int'(q[seq].desc[47:24]) == primitive_id)
        return q[seq].beat;
    return -1;
  endfunction

  function automatic int seq_of_primitive(int primitive_id);
    foreach (q[seq])
      if (int'(q[seq].desc[47:24]) == primitive_id)
        return seq;
    return -1;
  endfunction

  task automatic wait_picked(int primitive_id, int limit);
    int seq;
    repeat (limit) begin
      seq = seq_of_primitive(primitive_id);
      if (seq >= 0 && q[seq].beat >= 0)
        return;
      @(tick_done);
    end
    fail($sformatf("quad with primitive_id %0d not delivered", primitive_id));
  endtask

  function automatic void schedule_wb(int beat_index, int at_edge, logic [31:0] mask,
                                      bit keep_data);
    wbdir_t entry;
    rbeat_t beat;
    beat = rbeats[beat_index];
    rbeats[beat_index].taken = 1'b1;
    foreach (wb_pending[i])
      if (wb_pending[i] == beat_index) begin
        wb_pending.delete(i);
        break;
      end
    entry.at_edge = at_edge;
    entry.source = beat_index;
    entry.wave = beat.wave[4:0];
    entry.lane = beat.lane[3:0];
    entry.slots = '0;
    for (int slot = 0; slot < L; slot++) begin
      entry.data[slot] = '0;
      entry.mask[slot] = '0;
    end
    for (int slot = 0; slot < beat.slots; slot++) begin
      entry.slots[slot] = 1'b1;
      entry.data[slot] = keep_data ? beat.data[slot] : blend(beat.data[slot], int'(beat.seq[slot]));
      entry.mask[slot] = mask;
    end
    wb_directed.push_back(entry);
  endfunction

  function automatic void schedule_raw_wb(int at_edge, int wave, int lane, logic [L-1:0] slots);
    wbdir_t entry;
    entry.at_edge = at_edge;
    entry.source = -1;
    entry.wave = wave[4:0];
    entry.lane = lane[3:0];
    entry.slots = slots;
    for (int slot = 0; slot < L; slot++) begin
      entry.data[slot] = random_row();
      entry.mask[slot] = '1;
    end
    wb_directed.push_back(entry);
  endfunction

  function automatic void send_quads_at(int at_edge, logic [47:0] descs[$]);
    qdir_t entry;
    entry.at_edge = at_edge;
    entry.valid = '0;
    for (int slot = 0; slot < 8; slot++)
      entry.desc[slot] = '0;
    foreach (descs[i]) begin
      entry.valid[i] = 1'b1;
      entry.desc[i] = descs[i];
    end
    quad_directed.push_back(entry);
  endfunction

  function automatic logic [9:0] position_in_bank(int bank, int index);
    int found;
    found = 0;
    for (int pos = 0; pos < POSITIONS; pos++)
      if (int'(bank_of(pos[9:0])) == bank) begin
        if (found == index)
          return pos[9:0];
        found++;
      end
    return '0;
  endfunction

  // Resets
  int core_reset_length;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_rise_cycle = -1;
    core_fall_time = $realtime;
    model_start = FOREVER;
    bench_core_clear();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    model_start = cycle + 2;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    wait_cycles(core_reset_length);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
    ring_rise_cycle = -1;
    ring_tx_q.delete();
    ring_tx_tag.delete();
    ring_done_edge = NEVER;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
  endtask

  task automatic ring_reset_pulse();
    @(ring_tick_done);
    ring_reset_assert();
    repeat (4) @(ring_tick_done);
    ring_reset_release();
  endtask

  task automatic start_bench();
    core_reset_length = 48;
    while (core_reset_length * period_ns < 6.0 * ring_period_ns)
      core_reset_length++;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      known[pos] = 1'b0;
      mown[pos] = -1;
    end
    bench_core_clear();
    wait_cycles(core_reset_length + 16);
    core_reset_release();
    @(ring_tick_done);
    ring_reset_release();
    model_on = 1'b1;
    repeat (6) @(ring_tick_done);
    wait_cycles(4);
  endtask

  // Quad helpers
  function automatic logic [47:0] quad(int x, int y, int state, int primitive_id, logic [3:0] coverage = 4'hf);
    return make_desc({y[4:0], x[4:0]}, coverage, state[9:0], primitive_id[23:0]);
  endfunction

  int primitive_next = 1;

  function automatic logic [47:0] random_quad(int base_x, int base_y, int state);
    int x;
    int y;
    logic [3:0] coverage;
    if (random_chance(75)) begin
      x = (base_x + random_below(4)) % 32;
      y = (base_y + random_below(4)) % 32;
    end else begin
      x = random_below(32);
      y = random_below(32);
    end
    coverage = random_chance(10) ? 4'h0 : 4'(random_next());
    return quad(x, y, state, primitive_next++, coverage);
  endfunction

  function automatic logic [47:0] crowded_quad(logic [9:0] position, int state);
    return quad(position[4:0], position[9:5], state, primitive_next++, 4'(random_next()) | 4'h1);
  endfunction

  `include "pixel_packer_tb_tests.svh"
  `include "pixel_packer_tb_tile_pins.svh"

  initial begin
    int unsigned seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    for (int pos = 0; pos < POSITIONS; pos++) begin
      mown[pos] = -1;
      known[pos] = 1'b0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "close": test_close();
      "tile": test_tile();
      "tile_pins": test_tile_pins();
      "ordering": test_ordering();
      "ring": test_ring();
      "latency": test_latency();
      "reset": test_reset();
      "waves": test_waves();
      "starvation": test_starvation();
      "window_room": test_window_room();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
