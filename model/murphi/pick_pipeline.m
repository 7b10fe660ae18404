-- Pick pipeline, in-flight map and tile port, one rule firing per core clock edge

-- Sizes. Both positions are in one bank, so a beat carries one quad.
-- REQUESTS is the number of tile requests accepted before the block drains.
const
  POSITIONS : 2;
  STATES : 2;
  QUADS : 4;
  WINDOW : 3;
  LANES : 2;
  SHADER_BEATS : 2;
  REQUESTS : 1;
  VERSIONS : QUADS + REQUESTS;

-- The liveness properties at the end take minutes, so they are checked only
-- with CHECK_LIVENESS at 1. The deadlock check covers the same ground, because the
-- state graph has no cycles other than idle cycles and the restart.
const
  CHECK_LIVENESS : 0;

-- Fault switches, 0 for the specified design.
--   1  a waiting entry is not blocked when an older quad at its position is picked
--   2  an entry written on the edge of a pick or tile start at its position is not blocked
--   3  an entry written on the edge of a clear at its position stays blocked
--   4  a tile request starts without waiting for its position to clear
--   5  the held tile request does not keep its position out of the pick
--   6  no wave close when the window holds quads but none is eligible
--   7  a tile start does not block waiting entries at its position
--   8  the lookups made at a granting edge use the held register's position,
--      not that of the request moving in from the pin register
--   9  tls_req_ready drops only in the cycle after an accepting edge, not
--      while the pin register holds a request
const
  FAULT : 0;

type
  position_t : 0..POSITIONS - 1;
  state_t : 0..STATES - 1;
  quad_t : 0..QUADS - 1;
  quad_or_none_t : 0..QUADS;
  version_t : 0..VERSIONS;
  count_t : 0..QUADS;
  lanes_t : 0..LANES;
  beats_t : 0..SHADER_BEATS;
  arrival_t : 0..POSITIONS * STATES;
  requests_t : 0..REQUESTS;
  -- 0 none, then a load and a store at each position in turn. The first
  -- request of a tile is at position 0, because the positions are symmetric.
  tile_input_t : 0..2 * POSITIONS;

  -- pin: west pin register, map lookup in this cycle
  -- beat: beat register, the SRAM read is at the next edge
  -- shader: read done, data with the shader
  -- port: write-back port register
  -- crossbar: crossbar input register, the SRAM write and clear are at the next edge
  quad_phase_t : enum { absent, pin, window, beat, shader, port, crossbar, retired };
  -- held: hold_valid, waiting for its position
  -- started: the access, waiting for its bank port
  tile_phase_t : enum { tile_absent, tile_held, tile_started };

  quad_record : record
    phase : quad_phase_t;
    position : position_t;
    state : state_t;
    blocked : boolean;
    rank : count_t;
    expected : version_t;
    closed : boolean;
  end;

var
  quad : array[quad_t] of quad_record;
  inflight : array[position_t] of boolean;
  version : array[position_t] of version_t;
  landed : array[position_t] of count_t;
  loads_started : array[position_t] of requests_t;
  wave_open : boolean;
  wave_state : state_t;
  wave_lanes : lanes_t;
  credits : beats_t;
  open_beats : beats_t;
  closed_beats : beats_t;

  -- Tile port pin register
  tile_ready : boolean;
  request_valid : boolean;
  request_store : boolean;
  request_position : position_t;

  -- Held register
  tile_phase : tile_phase_t;
  tile_store : boolean;
  tile_position : position_t;
  tile_expected : version_t;

  -- Lookups for the held position, made a cycle ahead
  hold_owned : boolean;
  hold_block_valid : boolean;
  hold_block_position : position_t;

  tiles_accepted : requests_t;
  tiles_finished : requests_t;

-- Window and pipeline
function in_phase(q : quad_t; phase : quad_phase_t; p : position_t) : boolean;
begin
  return quad[q].phase = phase & quad[q].position = p;
end;

function count_phase(phase : quad_phase_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for q : quad_t do
    if quad[q].phase = phase then
      total := total + 1;
    end;
  end;
  return total;
end;

function eligible(q : quad_t) : boolean;
begin
  if quad[q].phase != window | quad[q].blocked then
    return false;
  end;
  for older : quad_t do
    if older < q & in_phase(older, window, quad[q].position) then
      return false;
    end;
  end;
  if FAULT != 5 & hold_block_valid & hold_block_position = quad[q].position then
    return false;
  end;
  return true;
end;

function oldest_eligible() : quad_or_none_t;
begin
  for q : quad_t do
    if eligible(q) then
      return q;
    end;
  end;
  return QUADS;
end;

function next_arrival() : quad_or_none_t;
begin
  for q : quad_t do
    if quad[q].phase = absent then
      return q;
    end;
  end;
  return QUADS;
end;

function owning(q : quad_t) : boolean;
begin
  return quad[q].phase = beat | quad[q].phase = shader | quad[q].phase = port
       | quad[q].phase = crossbar;
end;

function owners(p : position_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for q : quad_t do
    if owning(q) & quad[q].position = p then
      total := total + 1;
    end;
  end;
  if tile_phase = tile_started & tile_position = p & total < QUADS then
    total := total + 1;
  end;
  return total;
end;

-- Tile access is done this cycle: a load needs the bank write port free of
-- write-backs, a store needs the read port free of beats
function tile_access_now() : boolean;
begin
  if tile_phase != tile_started then
    return false;
  end;
  if tile_store then
    return count_phase(beat) = 0;
  end;
  return count_phase(crossbar) = 0;
end;

-- Inputs of one cycle
function inputs_valid(arrival : arrival_t; writeback : quad_or_none_t;
                      credit_return : boolean; tile_input : tile_input_t;
                      timeout : boolean) : boolean;
begin
  -- Cheapest checks first, as the guard is evaluated for every input combination
  if tile_input != 0 then
    if !tile_ready | tiles_accepted = REQUESTS then
      return false;
    end;
    if tiles_accepted = 0 & (tile_input - 1) / 2 != 0 then
      return false;
    end;
  end;
  if credit_return & closed_beats = 0 then
    return false;
  end;
  if writeback != QUADS then
    if quad[writeback].phase != shader then
      return false;
    end;
    if !quad[writeback].closed then
      return false;
    end;
  end;
  -- A timeout close stands for any TIMEOUT of 1 or more. With quads in the
  -- window the wave always takes a quad or closes by its own rules first.
  if timeout & (!wave_open | count_phase(window) != 0 | credits = 0) then
    return false;
  end;
  if arrival != 0 then
    if next_arrival() = QUADS then
      return false;
    end;
    if count_phase(window) + count_phase(pin) >= WINDOW then
      return false;
    end;
  end;
  return true;
end;

procedure edge(arrival : arrival_t; writeback : quad_or_none_t;
               credit_return : boolean; tile_input : tile_input_t;
               timeout : boolean);
var
  oldest : quad_or_none_t;
  picked : quad_or_none_t;
  beat_sent : boolean;
  close_wave : boolean;
  open_state : state_t;
  opening : boolean;
  tile_start : boolean;
  tile_done_now : boolean;
  hold_in_flight : boolean;
  hold_load : boolean;
  hold_next_valid : boolean;
  hold_next_position : position_t;
  lookup : array[position_t] of boolean;
  freed : array[position_t] of boolean;
  taken : array[position_t] of boolean;
  taken_entry : array[position_t] of boolean;
  arriving : quad_or_none_t;
  p : position_t;
begin
  -- Pick and wave close
  oldest := oldest_eligible();
  picked := QUADS;
  beat_sent := false;
  close_wave := false;
  opening := false;
  undefine open_state;
  if credits > 0 then
    if wave_open then
      open_state := wave_state;
    elsif oldest != QUADS then
      opening := true;
      open_state := quad[oldest].state;
    end;
    if wave_open | opening then
      if oldest != QUADS & quad[oldest].state = open_state then
        picked := oldest;
        beat_sent := true;
        if opening & LANES = 1 then
          close_wave := true;
        elsif !opening & wave_lanes + 1 = LANES then
          close_wave := true;
        end;
      elsif oldest != QUADS then
        beat_sent := true;
        close_wave := true;
      elsif count_phase(window) != 0 & FAULT != 6 then
        beat_sent := true;
        close_wave := true;
      elsif timeout then
        beat_sent := true;
        close_wave := true;
      end;
    end;
  end;

  -- Tile request start and access. The beat register's position counts as
  -- in flight here, because the registered lookup missed the pick.
  tile_start := false;
  if tile_phase = tile_held then
    hold_in_flight := hold_owned;
    for q : quad_t do
      if in_phase(q, beat, tile_position) then
        hold_in_flight := true;
      end;
    end;
    if FAULT = 4 | !hold_in_flight then
      tile_start := true;
    end;
  end;
  tile_done_now := tile_access_now();

  -- Move from the pin register, and the position held after this edge
  hold_load := request_valid & (tile_phase = tile_absent | tile_done_now);
  hold_next_valid := hold_load | (tile_phase = tile_held & !tile_start);
  undefine hold_next_position;
  if hold_next_valid then
    if tile_phase = tile_held | (FAULT = 8 & tile_phase = tile_started) then
      hold_next_position := tile_position;
    else
      hold_next_position := request_position;
    end;
  end;

  -- Map set and clear at this edge
  for position : position_t do
    lookup[position] := inflight[position];
    freed[position] := false;
    taken[position] := false;
    taken_entry[position] := false;
  end;
  for q : quad_t do
    if quad[q].phase = crossbar then
      freed[quad[q].position] := true;
    end;
  end;
  if tile_done_now then
    freed[tile_position] := true;
  end;
  if picked != QUADS then
    p := quad[picked].position;
    taken[p] := FAULT != 1;
    taken_entry[p] := FAULT != 2;
  end;

  -- Waiting entries see a start through their registered match with the held
  -- position, entering entries through the map lookup
  if tile_start then
    if FAULT != 7 then
      taken[hold_block_position] := true;
    end;
    if FAULT != 2 then
      taken_entry[tile_position] := true;
    end;
  end;

  -- SRAM read of the beat register, read before any write of this edge
  for q : quad_t do
    if quad[q].phase = beat then
      p := quad[q].position;
      assert inflight[p] "beat reads a position not in flight";
      assert version[p] = quad[q].expected "read returns a stale or later row";
      quad[q].phase := shader;
    end;
  end;
  if tile_done_now then
    p := tile_position;
    assert inflight[p] "tile access to a position not in flight";
    assert version[p] = tile_expected "row changed while the tile request owned it";
  end;

  -- SRAM write of the crossbar register, clear of its position
  for q : quad_t do
    if quad[q].phase = crossbar then
      p := quad[q].position;
      assert inflight[p] "write-back to a position not in flight";
      assert landed[p] = quad[q].rank "write-backs of one position out of rasterizer order";
      assert version[p] = quad[q].expected "row changed between read and write-back";
      version[p] := version[p] + 1;
      landed[p] := landed[p] + 1;
      inflight[p] := false;
      quad[q].phase := retired;
      undefine quad[q].position;
      undefine quad[q].state;
      undefine quad[q].rank;
      undefine quad[q].expected;
      undefine quad[q].closed;
    end;
  end;
  if tile_done_now then
    p := tile_position;
    if !tile_store then
      version[p] := version[p] + 1;
    end;
    inflight[p] := false;
    tile_phase := tile_absent;
    tiles_finished := tiles_finished + 1;
    undefine tile_store;
    undefine tile_position;
    undefine tile_expected;
  end;

  -- Write-back pipeline
  for q : quad_t do
    if quad[q].phase = port then
      quad[q].phase := crossbar;
    end;
  end;
  if writeback != QUADS then
    quad[writeback].phase := port;
  end;

  -- Window entries already waiting
  for q : quad_t do
    if quad[q].phase = window & q != picked then
      p := quad[q].position;
      quad[q].blocked := (quad[q].blocked & !freed[p]) | taken[p];
    end;
  end;

  -- Beat register and map set
  if picked != QUADS then
    p := quad[picked].position;
    -- A pick in the cycle at whose end the owner releases the position is
    -- still an error, so the map of the cycle is checked as well
    assert !lookup[p] & !inflight[p] "pick of a position already in flight";
    inflight[p] := true;
    quad[picked].phase := beat;
    undefine quad[picked].blocked;
    quad[picked].expected := quad[picked].rank + loads_started[p];
    quad[picked].closed := close_wave;
  end;

  -- Tile request start
  if tile_start then
    p := tile_position;
    assert !lookup[p] & !inflight[p] "tile start on a position already in flight";
    inflight[p] := true;
    tile_phase := tile_started;
    tile_expected := version[p];
    if !tile_store then
      loads_started[p] := loads_started[p] + 1;
    end;
  end;

  -- Entry from the west pin register, with the lookup made in this cycle
  for q : quad_t do
    if quad[q].phase = pin then
      p := quad[q].position;
      quad[q].phase := window;
      if FAULT = 3 then
        quad[q].blocked := lookup[p] | taken_entry[p];
      else
        quad[q].blocked := (lookup[p] & !freed[p]) | taken_entry[p];
      end;
    end;
  end;

  -- Rasterizer
  if arrival != 0 then
    arriving := next_arrival();
    p := (arrival - 1) / STATES;
    quad[arriving].phase := pin;
    quad[arriving].position := p;
    quad[arriving].state := (arrival - 1) % STATES;
    quad[arriving].rank := landed[p];
    for older : quad_t do
      if older < arriving & quad[older].phase != retired & quad[older].position = p then
        quad[arriving].rank := quad[arriving].rank + 1;
      end;
    end;
  end;

  -- Held register and its lookups
  if hold_load then
    tile_phase := tile_held;
    tile_store := request_store;
    tile_position := request_position;
  end;
  if hold_next_valid then
    p := hold_next_position;
    hold_owned := lookup[p] & !freed[p];
    hold_block_valid := true;
    hold_block_position := p;
  else
    undefine hold_owned;
    hold_block_valid := false;
    undefine hold_block_position;
  end;

  -- Pin register and ready
  if tile_input != 0 then
    request_valid := true;
    request_store := (tile_input - 1) % 2 = 1;
    request_position := (tile_input - 1) / 2;
    tiles_accepted := tiles_accepted + 1;
  elsif hold_load then
    request_valid := false;
    undefine request_store;
    undefine request_position;
  end;
  if FAULT = 9 then
    tile_ready := tile_input = 0;
  else
    tile_ready := !request_valid;
  end;

  -- Waves, credits and the shader buffer
  if beat_sent then
    credits := credits - 1;
    open_beats := open_beats + 1;
    if opening then
      wave_open := true;
      wave_state := open_state;
      wave_lanes := 0;
    end;
    if picked != QUADS then
      wave_lanes := wave_lanes + 1;
    end;
    if close_wave then
      closed_beats := closed_beats + open_beats;
      open_beats := 0;
      wave_open := false;
      undefine wave_state;
      undefine wave_lanes;
      for q : quad_t do
        if quad[q].phase = beat | quad[q].phase = shader then
          quad[q].closed := true;
        end;
      end;
    end;
  end;
  if credit_return then
    closed_beats := closed_beats - 1;
    credits := credits + 1;
  end;
end;

procedure reset_block();
begin
  for q : quad_t do
    quad[q].phase := absent;
    undefine quad[q].position;
    undefine quad[q].state;
    undefine quad[q].blocked;
    undefine quad[q].rank;
    undefine quad[q].expected;
    undefine quad[q].closed;
  end;
  for p : position_t do
    inflight[p] := false;
    version[p] := 0;
    landed[p] := 0;
    loads_started[p] := 0;
  end;
  wave_open := false;
  undefine wave_state;
  undefine wave_lanes;
  credits := SHADER_BEATS;
  open_beats := 0;
  closed_beats := 0;
  tile_ready := true;
  request_valid := false;
  undefine request_store;
  undefine request_position;
  tile_phase := tile_absent;
  undefine tile_store;
  undefine tile_position;
  undefine tile_expected;
  undefine hold_owned;
  hold_block_valid := false;
  undefine hold_block_position;
  tiles_accepted := 0;
  tiles_finished := 0;
end;

startstate "reset"
begin
  reset_block();
end;

ruleset arrival : arrival_t; writeback : quad_or_none_t; credit_return : boolean;
        tile_input : tile_input_t; timeout : boolean do
  rule "clock edge"
    inputs_valid(arrival, writeback, credit_return, tile_input, timeout)
  ==>
  begin
    edge(arrival, writeback, credit_return, tile_input, timeout);
  end;
end;

function drained() : boolean;
begin
  return (forall q : quad_t do quad[q].phase = retired end)
       & !wave_open & credits = SHADER_BEATS
       & !request_valid & tile_phase = tile_absent;
end;

-- The block drains and the next tile begins, so that a state with no way
-- forward other than idle cycles is reported as a deadlock
rule "next tile"
  drained()
==>
begin
  reset_block();
end;

-- Properties
ruleset p : position_t do
  invariant "one owner per position"
    owners(p) <= 1;
end;

ruleset p : position_t do
  invariant "map bit set exactly while owned"
    inflight[p] = (owners(p) = 1);
end;

invariant "every accepted tile request is carried out"
  tiles_accepted = tiles_finished + (request_valid ? 1 : 0)
                   + (tile_phase = tile_absent ? 0 : 1);

ruleset q : quad_t do
  liveness "every quad is read and written back"
    CHECK_LIVENESS = 0 | quad[q].phase = retired;
end;

ruleset q : quad_t do
  liveness "no entry stays blocked"
    CHECK_LIVENESS = 0 | quad[q].phase != window | !quad[q].blocked;
end;

liveness "an open wave closes"
  CHECK_LIVENESS = 0 | !wave_open;

liveness "a tile request completes"
  CHECK_LIVENESS = 0 | !request_valid & tile_phase = tile_absent;
