// Helpers for the pixel packer testbench

package pixel_packer_tb_pkg;

  localparam int ROW_BITS = 256;
  localparam int POSITIONS = 1024;
  localparam int WINDOW_ENTRIES = 32;
  localparam int READY_HELD_LIMIT = 24;
  localparam int WAVE_IDS = 32;
  localparam int WAVE_LANES = 16;

  // Ring opcodes
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_DONE = 4'd8;
  localparam logic [3:0] OP_DATA = 4'd9;
  localparam logic [3:0] OP_BUSY = 4'd10;
  localparam logic [3:0] OP_IN_RESET = 4'd11;

  // Register addresses
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CREDITS = 8'h03;
  localparam logic [7:0] REG_FREE_WAVES = 8'h04;
  localparam logic [7:0] REG_QUADS_IN = 8'h10;
  localparam logic [7:0] REG_BEATS_OUT = 8'h11;
  localparam logic [7:0] REG_WAVES_OUT = 8'h12;
  localparam logic [7:0] REG_WB_DROPPED = 8'h13;
  localparam logic [7:0] REG_TILE_LOADS = 8'h14;
  localparam logic [7:0] REG_TILE_STORES = 8'h15;
  localparam logic [7:0] REG_CREDIT_STALLS = 8'h16;

  // Bank map
  function automatic logic [2:0] bank_of(logic [9:0] position);
    logic [4:0] x;
    logic [4:0] y;
    x = position[4:0];
    y = position[9:5];
    return {x[1] ^ y[1], x[2] ^ y[0], x[0] ^ y[2]};
  endfunction

  function automatic logic [6:0] row_of(logic [9:0] position);
    return {position[9:5], position[4:3]};
  endfunction

  function automatic logic [9:0] morton(int index);
    logic [4:0] x;
    logic [4:0] y;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      x[bit_index] = index[2 * bit_index];
      y[bit_index] = index[2 * bit_index + 1];
    end
    return {y, x};
  endfunction

  function automatic logic [47:0] make_desc(logic [9:0] position, logic [3:0] coverage,
                                            logic [9:0] state, logic [23:0] primitive_id);
    return {primitive_id, state, coverage, position};
  endfunction

  function automatic logic [255:0] merge_row(logic [255:0] old_row, logic [255:0] data,
                                             logic [31:0] mask);
    logic [255:0] result;
    result = old_row;
    for (int byte_index = 0; byte_index < 32; byte_index++)
      if (mask[byte_index])
        result[8 * byte_index +: 8] = data[8 * byte_index +: 8];
    return result;
  endfunction

  function automatic logic [31:0] flit(logic [3:0] opcode, logic [3:0] hops,
                                       logic [7:0] address, logic [15:0] data);
    return {opcode, hops, address, data};
  endfunction

  // Generator, same sequence in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_next();
    int unsigned value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % $unsigned(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int word = 0; word < 8; word++)
      row[32 * word +: 32] = random_next();
    return row;
  endfunction

endpackage
