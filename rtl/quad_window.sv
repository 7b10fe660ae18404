// Window of 32 quads in arrival order. The quads of the west pin register are
// written into the lowest free entries, oldest quad first, and each entry
// keeps its descriptor, a blocked flag from the in-flight map, pairwise age and
// same-state bits compared once at entry, and the entry just older than it at
// its position. An entry is eligible when it waits, is not blocked,
// has no older entry at its position and is not at the held tile request's
// position.
module quad_window (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_enable,

  input  logic [7:0]     quad_valid,
  input  logic [383:0]   quad_desc,
  output logic           quad_ready,

  output logic [8*10-1:0] lookup_position,
  input  logic [7:0]     lookup_in_flight,

  input  logic [7:0]     pick_bank_valid,
  input  logic [8*7-1:0] pick_bank_row,
  input  logic [7:0]     clear_bank_valid,
  input  logic [8*7-1:0] clear_bank_row,
  input  logic           tile_done,
  input  logic [9:0]     tile_done_position,
  input  logic           hold_valid,
  input  logic [9:0]     hold_position,
  input  logic           hold_next_valid,
  input  logic [9:0]     hold_next_position,
  input  logic           tile_start,

  output logic [31:0]    entry_waiting,
  output logic [31:0]    entry_eligible,
  output logic [1023:0]  entry_older,
  output logic [1023:0]  entry_same_state,
  output logic [1023:0]  entry_older_group,
  output logic [255:0]   entry_bank,
  output logic [319:0]   entry_state,
  output logic [1535:0]  entry_descriptor,
  input  logic [31:0]    pick_take,

  output logic           held,
  output logic [3:0]     quads_in
);

  localparam int ENTRIES = 32;
  localparam int RANKS   = 8;
  localparam int LIMIT   = ENTRIES - RANKS;

  function automatic logic [2:0] bank_of(input logic [2:0] x, input logic [2:0] y);
    return {x[1] ^ y[1], x[2] ^ y[0], x[0] ^ y[2]};
  endfunction

  // West pin register
  logic [7:0]       pin_valid;
  logic [7:0][47:0] pin_desc;
  logic             pin_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= quad_valid & {8{quad_ready}};
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (quad_ready),
    .reset       (rst),
    .test_enable (scan_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_desc <= quad_desc;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_lookup
    assign lookup_position[10*slot +: 10] = pin_desc[slot][9:0];
  end

  always_comb begin
    quads_in = '0;
    for (int slot = 0; slot < 8; slot++) begin
      quads_in += {3'b0, pin_valid[slot]};
    end
  end

  // Rank of each slot
  // The rank of a slot among the valid slots is found as the quads are taken
  // and registered with them. Rank r is the r-th oldest quad of the register.
  logic [7:0][RANKS-1:0] slot_rank;
  logic [7:0][RANKS-1:0] slot_rank_next;
  logic [RANKS-1:0]        rank_valid;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] rank;
      rank = '0;
      for (int lower = 0; lower < slot; lower++) begin
        rank += {2'b0, quad_valid[lower]};
      end
      slot_rank_next[slot] = RANKS'(1) << rank;
    end
  end

  // Quads taken at this edge, and the ranks that hold a quad after it
  logic [3:0]       arriving;
  logic [RANKS-1:0] rank_valid_next;

  always_comb begin
    arriving = '0;
    for (int slot = 0; slot < 8; slot++) begin
      arriving += {3'b0, quad_valid[slot] & quad_ready};
    end
    for (int rank = 0; rank < RANKS; rank++) begin
      rank_valid_next[rank] = arriving > 4'(rank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_rank  <= '0;
      rank_valid <= '0;
    end else begin
      slot_rank  <= slot_rank_next;
      rank_valid <= rank_valid_next;
    end
  end

  // Entry state
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] older_same_position;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0][47:0] desc;
  logic [ENTRIES-1:0][9:0]  position;
  logic [ENTRIES-1:0][7:0]  bank;

  // Allocation
  // The r-th free entry after this edge, counted from entry 0, takes the quad
  // of rank r at the next edge. A picked entry stays out of allocation for one
  // more cycle, because the descriptor multiplexer after the beat register
  // reads it in that cycle, so entries picked at this edge count as full.
  logic [ENTRIES-1:0]            free_next;
  logic [ENTRIES-1:0][RANKS-1:0] entry_rank;
  logic [ENTRIES-1:0][RANKS-1:0] entry_rank_next;

  assign free_next = ~waiting & ~write;

  // Free entries below each entry, counted up to 8 in a prefix tree
  logic [5:0][ENTRIES-1:0][3:0] free_count;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count[0][entry] = {3'b0, free_next[entry]};
    end
    for (int level = 1; level <= 5; level++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        int span;
        int base;
        logic [4:0] sum;
        span = 1 << (level - 1);
        base = (entry / span) * span;
        free_count[level][entry] = free_count[level - 1][entry];
        if ((entry / span) % 2 == 1) begin
          sum = {1'b0, free_count[level - 1][entry]} + {1'b0, free_count[level - 1][base - 1]};
          free_count[level][entry] = sum > 5'd8 ? 4'd8 : sum[3:0];
        end
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [3:0] below;
      below = entry == 0 ? 4'd0 : free_count[5][entry - 1];
      entry_rank_next[entry] = '0;
      if (free_next[entry] && !below[3]) begin
        entry_rank_next[entry] = RANKS'(1) << below[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_rank <= '0;
    end else begin
      entry_rank <= entry_rank_next;
    end
  end

  // Incoming quad of each entry, and the slot it comes from
  logic [ENTRIES-1:0][7:0]  written_slot;
  logic [ENTRIES-1:0][47:0] incoming_desc;
  logic [ENTRIES-1:0]       incoming_blocked;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write[entry]            = |(entry_rank[entry] & rank_valid);
      incoming_desc[entry]    = '0;
      incoming_blocked[entry] = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        written_slot[entry][slot] = pin_valid[slot] & |(entry_rank[entry] & slot_rank[slot]);
        if (written_slot[entry][slot]) begin
          incoming_desc[entry]    |= pin_desc[slot];
          incoming_blocked[entry] |= lookup_in_flight[slot];
        end
      end
    end
  end

  // Descriptor storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_storage
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .reset       (rst),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    logic [47:0] stored;
    logic [7:0]  stored_bank;

    always_ff @(posedge gated_clk) begin
      stored      <= incoming_desc[entry];
      stored_bank <= 8'b1 << bank_of(incoming_desc[entry][2:0], incoming_desc[entry][7:5]);
    end

    assign desc[entry]     = stored;
    assign position[entry] = stored[9:0];
    assign bank[entry]     = stored_bank;
  end

  // Entry-time compares
  // States are compared with every entry as it stands after the edge, so an
  // entry written at the same edge is compared with its own incoming quad.
  // Positions are compared with the stored entries and between the slots.
  logic [ENTRIES-1:0][9:0]   current_state;
  logic [7:0][ENTRIES-1:0]   slot_same_state;
  logic [7:0][ENTRIES-1:0]   slot_same_position;
  logic [7:0][7:0]           slots_same_position;
  logic [7:0]                slot_hold_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      current_state[entry] = write[entry] ? incoming_desc[entry][23:14] : desc[entry][23:14];
    end
    for (int slot = 0; slot < 8; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_same_state[slot][entry]    = pin_desc[slot][23:14] == current_state[entry];
        slot_same_position[slot][entry] = pin_desc[slot][9:0] == position[entry];
      end
      for (int other = 0; other < 8; other++) begin
        slots_same_position[slot][other] = pin_desc[slot][9:0] == pin_desc[other][9:0];
      end
      slot_hold_match[slot] = pin_desc[slot][9:0] == hold_next_position;
    end
  end

  // Pair matrices, stored for i < j
  // Age is set when entry i is older than entry j. Quads enter the lowest free
  // entries in slot order, so of two entries written at one edge the lower
  // one is older.
  logic [ENTRIES-1:0][ENTRIES-1:0] age;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_state;

  for (genvar first = 0; first < ENTRIES; first++) begin : g_pair_row
    for (genvar second = 0; second < ENTRIES; second++) begin : g_pair
      if (first < second) begin : g_stored
        logic age_bit;
        logic state_bit;
        logic pair_same_state;

        // Of two entries written at one edge each compares with the other
        // alike, so both terms can be taken together.
        always_comb begin
          pair_same_state = 1'b0;
          for (int slot = 0; slot < 8; slot++) begin
            pair_same_state |= written_slot[second][slot] & slot_same_state[slot][first]
                               | written_slot[first][slot] & slot_same_state[slot][second];
          end
        end

        always_ff @(posedge clk) begin
          if (write[first] || write[second]) begin
            age_bit   <= write[second];
            state_bit <= pair_same_state;
          end
        end

        assign age[first][second]        = age_bit;
        assign same_state[first][second] = state_bit;
      end else if (first == second) begin : g_self
        assign age[first][second]        = 1'b0;
        assign same_state[first][second] = 1'b1;
      end else begin : g_mirror
        assign age[first][second]        = ~age[second][first];
        assign same_state[first][second] = same_state[second][first];
      end
    end
  end

  // Pick inputs
  logic [ENTRIES-1:0] hold_match;

  for (genvar first = 0; first < ENTRIES; first++) begin : g_pick_row
    for (genvar second = 0; second < ENTRIES; second++) begin : g_pick_pair
      assign entry_older[ENTRIES*first + second]       = age[first][second];
      assign entry_same_state[ENTRIES*first + second]  = same_state[first][second];
      assign entry_older_group[ENTRIES*first + second] = age[first][second] & same_state[first][second]
                                                         & |(bank[first] & bank[second]);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_out
    assign entry_bank[8*entry +: 8]           = bank[entry];
    assign entry_state[10*entry +: 10]        = desc[entry][23:14];
    assign entry_descriptor[48*entry +: 48]   = desc[entry];
  end

  // Held tile request match, registered
  // The tile port gives the position of the request that will wait after the
  // coming edge, so the compare is made a cycle ahead and kept out of the
  // pick. Entries at that position stay out of the pick until it starts.
  logic [ENTRIES-1:0] hold_match_next;
  logic [ENTRIES-1:0] hold_block;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hold_match_next[entry] = write[entry] ? |(written_slot[entry] & slot_hold_match)
                                            : position[entry] == hold_next_position;
    end
  end

  always_ff @(posedge clk) begin
    hold_match <= hold_match_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_block <= '0;
    end else begin
      hold_block <= hold_match_next & {ENTRIES{hold_next_valid}};
    end
  end

  assign entry_waiting  = waiting;
  assign entry_eligible = waiting & ~blocked & ~older_same_position & ~hold_block;

  // Blocked flags
  // A pick takes its position at the edge that loads the beat register, but
  // the flags of waiting entries at that position are set one edge later, from
  // the beat register's bank rows. In the cycle between, the picked entry is
  // still counted as an older entry at the position, so no entry there is
  // eligible, and no clear for the position can land before its write-back.
  logic [ENTRIES-1:0] clear_hit;
  logic [ENTRIES-1:0] pick_hit;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_events
    logic [6:0] own_row;
    logic [7:0] cleared;
    logic [7:0] picked;

    assign own_row = position[entry][9:3];

    for (genvar bank_index = 0; bank_index < 8; bank_index++) begin : g_bank
      assign cleared[bank_index] = clear_bank_valid[bank_index] && clear_bank_row[7*bank_index +: 7] == own_row;
      assign picked[bank_index]  = pick_bank_valid[bank_index] && pick_bank_row[7*bank_index +: 7] == own_row;
    end

    assign clear_hit[entry] = |(bank[entry] & cleared)
                              | (tile_done && tile_done_position == position[entry]);
    assign pick_hit[entry]  = |(bank[entry] & picked);
  end

  // Same-position order for the next cycle
  // The entries waiting at one position form a line in age order. Each keeps
  // the entry just older than it (its predecessor), and the youngest is
  // marked as the tail. Only the oldest can be picked, so an entry has an
  // older one at its position until its predecessor leaves. An arriving quad
  // follows the highest lower slot arriving at its position with it, or else
  // the tail there.
  logic [ENTRIES-1:0]      tail;
  logic [ENTRIES-1:0]      tail_next;
  logic [ENTRIES-1:0][4:0] predecessor;
  logic [ENTRIES-1:0][4:0] predecessor_next;
  logic [ENTRIES-1:0]      older_same_position_next;
  logic [7:0][4:0]         slot_entry;
  logic [7:0][4:0]         slot_predecessor;
  logic [7:0]              slot_has_predecessor;
  logic [7:0]              slot_tail;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_entry[slot] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_entry[slot] |= {5{written_slot[entry][slot]}} & 5'(entry);
      end
    end

    for (int slot = 0; slot < 8; slot++) begin
      slot_predecessor[slot]     = '0;
      slot_has_predecessor[slot] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (waiting[entry] && tail[entry] && slot_same_position[slot][entry]) begin
          slot_predecessor[slot]     |= 5'(entry);
          slot_has_predecessor[slot] = 1'b1;
        end
      end
      for (int lower = 0; lower < slot; lower++) begin
        if (pin_valid[lower] && slots_same_position[lower][slot]) begin
          slot_predecessor[slot]     = slot_entry[lower];
          slot_has_predecessor[slot] = 1'b1;
        end
      end
      slot_tail[slot] = 1'b1;
      for (int higher = slot + 1; higher < 8; higher++) begin
        if (pin_valid[higher] && slots_same_position[slot][higher]) begin
          slot_tail[slot] = 1'b0;
        end
      end
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic taken;
      taken = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        taken |= pin_valid[slot] & slot_same_position[slot][entry];
      end
      tail_next[entry]                = tail[entry] & ~taken;
      predecessor_next[entry]         = predecessor[entry];
      older_same_position_next[entry] = older_same_position[entry] & ~leaving[predecessor[entry]];
      if (write[entry]) begin
        tail_next[entry]                = |(written_slot[entry] & slot_tail);
        predecessor_next[entry]         = '0;
        older_same_position_next[entry] = |(written_slot[entry] & slot_has_predecessor);
        for (int slot = 0; slot < 8; slot++) begin
          predecessor_next[entry] |= {5{written_slot[entry][slot]}} & slot_predecessor[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tail        <= tail_next;
    predecessor <= predecessor_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting             <= '0;
      leaving             <= '0;
      blocked             <= '0;
      older_same_position <= '0;
    end else begin
      waiting             <= write | (waiting & ~pick_take);
      leaving             <= waiting & pick_take;
      older_same_position <= older_same_position_next;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write[entry]) begin
          blocked[entry] <= incoming_blocked[entry];
        end else begin
          blocked[entry] <= (blocked[entry] & ~clear_hit[entry]) | pick_hit[entry]
                            | (tile_start & hold_match[entry]);
        end
      end
    end
  end

  // Room for eight more quads
  // Held quads are those in the window and the pin register after this edge,
  // with entries picked at this edge still counted, so the count stays off
  // the pick. quad_ready is high while at most 24 are held. The count of
  // quads taken at this edge is compared as a thermometer, to keep the quad
  // input's path short.
  logic [5:0] occupied;
  logic       quad_ready_next;

  always_comb begin
    occupied = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      occupied += {5'b0, waiting[entry] | write[entry]};
    end
    quad_ready_next = occupied <= 6'(LIMIT);
    for (int count = 1; count <= RANKS; count++) begin
      if (rank_valid_next[count - 1] && occupied > 6'(LIMIT - count)) begin
        quad_ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= quad_ready_next;
    end
  end

  assign held = |pin_valid | |waiting | |leaving;

  // Checks
  logic [ENTRIES-1:0] hold_match_live;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hold_live
    assign hold_match_live[entry] = position[entry] == hold_position;
  end

  // Checks wait for a known reset, which is x before the first clock edge
  take_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (pick_take & ~entry_eligible) == '0);

  hold_match_current: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hold_valid |-> ((hold_match ^ hold_match_live) & waiting) == '0);

  hold_block_current: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hold_valid |-> hold_block == hold_match);

  for (genvar slot = 0; slot < 8; slot++) begin : g_one_tail
    one_tail: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pin_valid[slot] |-> $countones(waiting & tail & slot_same_position[slot]) <= 1);
  end

  entry_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $countones(write) == $countones(pin_valid));

endmodule
