// Tile requests that meet in the north pin register and the held register

task automatic preload_row(logic [9:0] pos, logic [255:0] row);
  treq_t request;
  request.store = 1'b0;
  request.pos = pos;
  request.data = row;
  tile_q.push_back(request);
  wait_drain(300);
endtask

function automatic int last_accept(int back);
  if (tile_accept_edges.size() <= back)
    return NEVER;
  return tile_accept_edges[tile_accept_edges.size() - 1 - back];
endfunction

// A quad at the position of a load is either picked after the load's access and
// reads the loaded row, or picked first, and then the load lands after its
// write-back. A store after the drain tells the two apart.
task automatic check_load_order(string what, int accept_edge, logic [9:0] pos, logic [255:0] loaded,
                                int primitive_id);
  treq_t request;
  logic [255:0] read;
  logic [255:0] expected;
  int beat_index;
  beat_index = beat_of_primitive(primitive_id);
  if (beat_index < 0) begin
    fail($sformatf("%s: quad %0d never read", what, primitive_id));
    return;
  end
  read = rbeats[beat_index].data[0];
  wait_drain(300);
  expected = (read === loaded) ? shadow[pos] : loaded;
  request.store = 1'b1;
  request.pos = pos;
  tile_q.push_back(request);
  if (read === loaded)
    note($sformatf("%s: quad loaded rd_ at A+%0d with the loaded row", what,
                   rbeats[beat_index].arrival - accept_edge));
  else
    note($sformatf("%s: quad loaded rd_ at A+%0d with the row from before the load", what,
                   rbeats[beat_index].arrival - accept_edge));
  if (read === loaded)
    wait_response(pos, expected, {what, ": the quad read the loaded row, so its write-back must be the last write"}, 60);
  else
    wait_response(pos, expected, {what, ": the quad read the row from before the load, so the load must land after its write-back"}, 60);
  wait_drain(300);
endtask

task automatic test_tile_pins();
  treq_t request;
  logic [9:0] first_pos;
  logic [9:0] second_pos;
  logic [255:0] loaded;
  logic [255:0] second_row;
  int accept_edge;
  int write_edge;
  int third_edge;
  int accepted;
  int responses;
  int primitive_id;
  logic [9:0] response_index[$];
  logic [255:0] response_data[$];
  max_cycles = 8000;
  shader_depth = 16;
  shader_delay_min = 20;
  shader_delay_max = 20;
  start_bench();
  set_timeout(3);

  // Two loads back to back, the first to a free position. The second moves into
  // the held register at the edge that grants the first (A+3), and a quad at its
  // position is accepted at A+2+offset with a credit free. At offset 0 the quad
  // enters the window at that same edge.
  first_pos = {5'd9, 5'd1};
  second_pos = {5'd9, 5'd2};
  for (int offset = -2; offset <= 2; offset++) begin
    string what;
    what = $sformatf("load behind a granted load, quad entering at A+%0d", offset + 3);
    primitive_id = 4000 + offset + 2;
    preload_row(second_pos, random_row());
    request.store = 1'b0;
    request.pos = first_pos;
    request.data = random_row();
    tile_q.push_back(request);
    loaded = random_row();
    request.pos = second_pos;
    request.data = loaded;
    tile_q.push_back(request);
    accept_edge = cycle + 2;
    send_quads_at(accept_edge + 2 + offset, '{make_desc(second_pos, 4'hf, 10'd1, 24'(primitive_id))});
    wait_picked(primitive_id, 60);
    if (last_accept(1) != accept_edge || last_accept(0) != accept_edge + 2)
      fail($sformatf("%s: loads accepted at %0d and %0d, expected A=%0d and A+2", what, last_accept(1),
                     last_accept(0), accept_edge));
    check_load_order(what, accept_edge, second_pos, loaded, primitive_id);
  end

  // As above, with the quad blocked in the window behind an older quad at the
  // second position, whose write-back writes the SRAM at A+2+offset. At offset 1
  // the position clears at the edge at which the second load moves in.
  shader_hold = 1'b1;
  for (int offset = 0; offset <= 3; offset++) begin
    string what;
    int older_id;
    what = $sformatf("load behind a granted load, blocked quad cleared at A+%0d", offset + 2);
    older_id = 4010 + 2 * offset;
    primitive_id = older_id + 1;
    preload_row(second_pos, random_row());
    send_quads_at(cycle + 2, '{make_desc(second_pos, 4'hf, 10'd1, 24'(older_id))});
    wait_picked(older_id, 40);
    send_quads_at(cycle + 2, '{make_desc(second_pos, 4'hf, 10'd1, 24'(primitive_id))});
    wait_cycles(12);
    if (beat_of_primitive(primitive_id) >= 0)
      fail($sformatf("%s: quad picked while the older quad at its position is in flight", what));
    request.store = 1'b0;
    request.pos = first_pos;
    request.data = random_row();
    tile_q.push_back(request);
    loaded = random_row();
    request.pos = second_pos;
    request.data = loaded;
    tile_q.push_back(request);
    accept_edge = cycle + 2;
    schedule_wb(beat_of_primitive(older_id), accept_edge + offset, '1, 1'b0);
    wait_picked(primitive_id, 60);
    if (last_accept(1) != accept_edge || last_accept(0) != accept_edge + 2)
      fail($sformatf("%s: loads accepted at %0d and %0d, expected A=%0d and A+2", what, last_accept(1),
                     last_accept(0), accept_edge));
    release_held(0);
    check_load_order(what, accept_edge, second_pos, loaded, primitive_id);
  end

  // Three requests offered back to back while a quad at the first one's position
  // is in flight. The load waits held, the store behind it waits in the pin
  // register, and tls_req_ready must stay low until that store moves on at the
  // load's SRAM write (E+2), so the third is accepted at E+3. The third store
  // returns the load's row, which lands after the quad's write-back.
  first_pos = {5'd11, 5'd4};
  second_pos = {5'd11, 5'd5};
  second_row = random_row();
  preload_row(second_pos, second_row);
  primitive_id = 4100;
  send_quads_at(cycle + 2, '{make_desc(first_pos, 4'hf, 10'd1, 24'(primitive_id))});
  wait_picked(primitive_id, 40);
  loaded = random_row();
  request.store = 1'b0;
  request.pos = first_pos;
  request.data = loaded;
  tile_q.push_back(request);
  request.store = 1'b1;
  request.pos = second_pos;
  tile_q.push_back(request);
  request.pos = first_pos;
  tile_q.push_back(request);
  accepted = tile_accept_edges.size();
  accept_edge = cycle + 2;
  wait_cycles(16);
  if (tile_accept_edges.size() - accepted != 2 || last_accept(1) != accept_edge
      || last_accept(0) != accept_edge + 2)
    fail($sformatf("%0d of three requests accepted behind a quad in flight, the last at %0d, expected two at A=%0d and A+2",
                   tile_accept_edges.size() - accepted, last_accept(0), accept_edge));
  if (tls_rsp_valid === 1'b1 || open_stores.size() != tile_accept_edges.size() - accepted - 1)
    fail("store answered while the load ahead of it waits for a quad");

  write_edge = cycle + 2;
  schedule_wb(beat_of_primitive(primitive_id), write_edge, '1, 1'b0);
  third_edge = NEVER;
  responses = 0;
  while (cycle < write_edge + 40 && responses < 2) begin
    @(tick_done);
    if (third_edge == NEVER && tile_accept_edges.size() - accepted >= 3)
      third_edge = last_accept(0);
    if (tls_rsp_valid === 1'b1) begin
      response_index.push_back(tls_rsp_index);
      response_data.push_back(tls_rsp_data);
      responses++;
    end
  end
  if (third_edge == NEVER)
    fail("third request not accepted after the load ahead of it wrote");
  else if (third_edge < write_edge + 5)
    fail($sformatf("third request accepted at W+%0d, before the store in the pin register moved on at W+4 (E+2)",
                   third_edge - write_edge));
  else if (third_edge != write_edge + 5)
    fail($sformatf("third request accepted at W+%0d, expected W+5 (E+3)", third_edge - write_edge));
  if (responses != 2)
    fail($sformatf("%0d of two store responses seen", responses));
  if (responses > 0 && (response_index[0] !== second_pos || response_data[0] !== second_row))
    fail($sformatf("first response %03h %h, expected the second request's %03h %h", response_index[0],
                   response_data[0], second_pos, second_row));
  if (responses > 1 && (response_index[1] !== first_pos || response_data[1] !== loaded))
    fail($sformatf("second response %03h %h, expected the third request's %03h with the loaded row %h",
                   response_index[1], response_data[1], first_pos, loaded));
  release_held(0);
  shader_hold = 1'b0;
  wait_drain(300);
  check_counters("after the tile pin cases");
endtask
