"""Tests of the pixel packer reference model."""

import itertools

import pytest

from pixel_packer_model import (
    BANKS, OP_BUSY, OP_DATA, OP_DONE, OP_IN_RESET, OP_READ, OP_WRITE,
    POSITIONS, REG_CREDIT_STALLS, REG_IDENT, REG_TIMEOUT, REG_WB_DROPPED,
    ROWS, PixelPacker, Quad, TileRequest, WriteBack, bank_of, choose_beat,
    eligible_entries, merge_row, morton_position, position_of, ring_flit,
    row_of)

FULL_MASK = (1 << 32) - 1


class Bench:
    """Drives the model edge by edge, with a shader that returns credits and write-backs on request."""

    def __init__(self, credits=16, beat_quads=8):
        self.packer = PixelPacker(beat_quads)
        self.edge_number = 0
        self.beats = []
        self.credit_queue = 0
        for _ in range(3):
            self.step(reset=True)
        self.step()
        self.credit_queue = credits

    def step(self, quads=(), writeback=None, tile_request=None, tls_rsp_ready=True, reset=False):
        credit = self.credit_queue > 0 and not reset
        if credit:
            self.credit_queue -= 1
        outputs = self.packer.edge(list(quads), rd_credit=credit, writeback=writeback,
                                   tile_request=tile_request, tls_rsp_ready=tls_rsp_ready,
                                   reset=reset)
        self.edge_number += 1
        if outputs["rd_valid"]:
            self.beats.append((self.edge_number, outputs["beat"]))
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def accept(self, quads):
        """Offers the quads until quad_ready takes them; returns the accepting edge."""
        while not self.packer.outputs["quad_ready"]:
            self.step()
        self.step(quads=quads)
        return self.edge_number

    def write_back(self, beat, data=None, mask=FULL_MASK):
        slots = len(beat.quads)
        data = data if data is not None else [0] * slots
        writeback = WriteBack(wave=beat.wave, lane=beat.lane, slot_valid=(1 << slots) - 1,
                              data=data + [0] * (8 - slots), mask=[mask] * slots + [0] * (8 - slots))
        self.step(writeback=writeback)
        return self.edge_number


# Bank map

def test_bank_map_is_one_to_one():
    places = {(bank_of(position), row_of(position)) for position in range(POSITIONS)}
    assert len(places) == BANKS * ROWS


@pytest.mark.parametrize("group", ["row", "column", "block4x2", "block2x4", "morton"])
def test_aligned_groups_use_distinct_banks(group):
    for base in range(0, POSITIONS, 8):
        if group == "row":
            positions = [position_of((base % 32) + i, base // 32) for i in range(8)]
        elif group == "column":
            x = (base // 8) % 32
            y0 = (base // 256) * 8
            positions = [position_of(x, y0 + i) for i in range(8)]
        elif group == "block4x2":
            x0 = (base % 32) // 4 * 4
            y0 = (base // 32) // 2 * 2
            positions = [position_of(x0 + i % 4, y0 + i // 4) for i in range(8)]
        elif group == "block2x4":
            x0 = (base % 32) // 2 * 2
            y0 = (base // 32) // 4 * 4
            positions = [position_of(x0 + i % 2, y0 + i // 2) for i in range(8)]
        else:
            positions = [morton_position(base + i) for i in range(8)]
        assert len({bank_of(position) for position in positions}) == 8, positions


def test_two_positions_can_share_a_bank():
    assert bank_of(position_of(0, 0)) == bank_of(position_of(1, 4))
    assert row_of(position_of(0, 0)) != row_of(position_of(1, 4))


def test_merge_row_bytes():
    assert merge_row(0, (1 << 256) - 1, 0b101) == 0xFF00FF
    assert merge_row(0x1234, 0, 0) == 0x1234


# Pick rule

def numbered(quads):
    for sequence, quad in enumerate(quads):
        quad.sequence = sequence
    return quads


def test_pick_oldest_per_bank_then_oldest():
    window = numbered([Quad(0, 0), Quad(0, 1), Quad(1, 0), Quad(8, 0), Quad(2, 0)])
    assert bank_of(window[0].position) == bank_of(window[3].position)
    eligible = eligible_entries(window, owned={}, held_position=None)
    beat = choose_beat(eligible, 0, 0, 8)
    assert [quad.sequence for quad in beat] == [0, 1, 2, 4]


def test_pick_lane_limit_and_state():
    window = numbered([Quad(x, 0, state=3 if x == 2 else 0) for x in range(8)])
    beat = choose_beat(eligible_entries(window, {}, None), 0, 12, 8)
    assert [quad.x for quad in beat] == [0, 1, 3, 4]


def test_eligibility_blocks_younger_and_owned_and_held():
    window = numbered([Quad(0, 0), Quad(0, 0), Quad(1, 0), Quad(2, 0)])
    eligible = eligible_entries(window, owned={position_of(1, 0): 5}, held_position=position_of(2, 0))
    assert [quad.sequence for quad in eligible] == [0]


# Latencies

@pytest.mark.parametrize("bank", range(8))
def test_read_latency_every_bank(bank):
    bench = Bench()
    position = next(p for p in range(POSITIONS) if bank_of(p) == bank)
    bench.run(4)
    accept = bench.accept([Quad(position & 31, position >> 5)])
    bench.run(8)
    assert bench.beats[0][0] == accept + 5
    assert bench.beats[0][1].quads[0].position == position


@pytest.mark.parametrize("bank", range(8))
def test_write_latency_every_bank(bank):
    bench = Bench()
    position = next(p for p in range(POSITIONS) if bank_of(p) == bank)
    x, y = position & 31, position >> 5
    bench.accept([Quad(x, y, primitive=1), Quad(x, y, primitive=2)])
    bench.run(8)
    first = bench.beats[0][1]
    written = bench.write_back(first, data=[0xABC])
    bench.run(10)
    second = [edge for edge, beat in bench.beats if beat.quads and beat.quads[0].primitive == 2]
    assert second == [written + 6]
    beat = next(beat for _, beat in bench.beats if beat.quads and beat.quads[0].primitive == 2)
    assert beat.data[0] == 0xABC


def test_tls_idle_low_after_lone_quad():
    bench = Bench()
    bench.run(4)
    assert bench.packer.outputs["tls_idle"] == 1
    bench.accept([Quad(3, 3)])
    assert bench.packer.outputs["tls_idle"] == 0
    bench.step()
    assert bench.packer.outputs["tls_idle"] == 0


# Waves

def test_full_wave_of_two_beats():
    bench = Bench()
    bench.accept([Quad(x, 0) for x in range(8)])
    bench.accept([Quad(x, 1) for x in range(8)])
    bench.run(10)
    beats = [beat for _, beat in bench.beats]
    assert [(beat.lane, beat.last, len(beat.quads)) for beat in beats] == [(0, False, 8), (8, True, 8)]


def test_state_change_closes_with_empty_beat():
    bench = Bench()
    bench.accept([Quad(0, 0, state=1), Quad(1, 0, state=1), Quad(2, 0, state=2)])
    bench.run(12)
    beats = [beat for _, beat in bench.beats]
    assert [(beat.wave, beat.lane, beat.last, len(beat.quads), beat.state) for beat in beats] == [
        (0, 0, False, 2, 1), (0, 2, True, 0, 1), (1, 0, False, 1, 2)]


@pytest.mark.parametrize("timeout", [0, 1, 5])
def test_timeout_close_exact(timeout):
    bench = Bench()
    bench.packer.register_write(REG_TIMEOUT, timeout)
    accept = bench.accept([Quad(0, 0)])
    bench.run(timeout + 10)
    (first_edge, first), (close_edge, close) = bench.beats
    assert first_edge == accept + 5
    assert close.quads == [] and close.last and close.lane == 1
    assert close_edge == first_edge + max(timeout, 1) + 1


def test_window_with_nothing_eligible_closes():
    bench = Bench()
    bench.accept([Quad(0, 0), Quad(0, 0)])
    bench.run(12)
    beats = [beat for _, beat in bench.beats]
    assert len(beats) == 2
    assert beats[1].quads == [] and beats[1].last


def test_no_beat_without_credit_and_stalls_counted():
    bench = Bench(credits=0)
    bench.accept([Quad(0, 0)])
    bench.run(10)
    assert bench.beats == []
    assert bench.packer.register_read(REG_CREDIT_STALLS) >= 8
    bench.credit_queue = 1
    bench.run(8)
    assert len(bench.beats) == 1


def test_lowest_free_wave_and_free_after_write_back():
    bench = Bench(credits=40)
    bench.accept([Quad(0, 0, state=1), Quad(1, 0, state=2), Quad(2, 0, state=3)])
    bench.run(12)
    waves = [beat.wave for _, beat in bench.beats if beat.quads]
    assert waves == [0, 1, 2]
    first = next(beat for _, beat in bench.beats if beat.wave == 0 and beat.quads)
    bench.write_back(first)
    bench.run(40)
    bench.accept([Quad(3, 0, state=4)])
    bench.run(10)
    assert bench.beats[-2][1].wave == 0 or bench.beats[-1][1].wave == 0


# Write-back drops

def test_write_back_drops():
    bench = Bench()
    bench.accept([Quad(x, 0) for x in range(8)] )
    bench.accept([Quad(x, 1) for x in range(8)])
    bench.run(10)
    second = bench.beats[1][1]
    bench.write_back(second, data=[5] * 8)
    bench.write_back(second, data=[6] * 8)
    shifted = WriteBack(wave=second.wave, lane=12, slot_valid=0xFF, data=[7] * 8, mask=[FULL_MASK] * 8)
    bench.step(writeback=shifted)
    bench.step(writeback=WriteBack(wave=9, lane=0, slot_valid=0x0F, data=[0] * 8, mask=[FULL_MASK] * 8))
    bench.run(4)
    assert bench.packer.register_read(REG_WB_DROPPED) == 8 + 8 + 4
    assert bench.packer.tile[position_of(0, 1)] == 5


def test_write_back_two_slots_in_one_bank_keeps_lowest():
    bench = Bench(beat_quads=4)
    positions = [position_of(0, 0), position_of(1, 0), position_of(2, 0), position_of(3, 0),
                 position_of(0, 4)]
    assert bank_of(positions[4]) == bank_of(positions[1])
    bench.accept([Quad(position & 31, position >> 5) for position in positions])
    bench.run(10)
    first, second = [beat for _, beat in bench.beats if beat.quads][:2]
    assert [quad.position for quad in first.quads + second.quads] == positions
    # Lanes 1 to 4 in one beat: lane 4 shares lane 1's bank.
    straddling = WriteBack(wave=first.wave, lane=1, slot_valid=0xF, data=[11, 22, 33, 44],
                           mask=[FULL_MASK] * 4)
    bench.step(writeback=straddling)
    bench.run(4)
    tile = bench.packer.tile
    assert [tile[position] for position in positions[1:]] == [11, 22, 33, 0]
    assert bench.packer.register_read(REG_WB_DROPPED) == 1
    assert positions[4] in bench.packer.owner
    # The dropped lane is still due, and its own write-back lands.
    bench.step(writeback=WriteBack(wave=first.wave, lane=4, slot_valid=0x1, data=[55],
                                   mask=[FULL_MASK]))
    bench.run(4)
    assert tile[positions[4]] == 55
    assert positions[4] not in bench.packer.owner
    assert bench.packer.register_read(REG_WB_DROPPED) == 1


def test_zero_mask_releases_position():
    bench = Bench()
    bench.packer.tile[position_of(4, 4)] = 99
    bench.accept([Quad(4, 4, coverage=0), Quad(4, 4)])
    bench.run(8)
    bench.write_back(bench.beats[0][1], data=[1234], mask=0)
    bench.run(10)
    last = [beat for _, beat in bench.beats if beat.quads][-1]
    assert last.data == [99]


# Tile port

def test_store_of_in_flight_position_returns_written_row():
    bench = Bench()
    bench.accept([Quad(5, 5)])
    bench.run(6)
    beat = bench.beats[0][1]
    bench.step(tile_request=TileRequest(store=True, position=position_of(5, 5)))
    bench.run(5)
    assert not bench.packer.outputs["tls_rsp_valid"]
    bench.write_back(beat, data=[0x77])
    for _ in range(8):
        if bench.packer.outputs["tls_rsp_valid"]:
            break
        bench.step(tls_rsp_ready=False)
    assert bench.packer.outputs["tls_rsp_data"] == 0x77


def test_load_of_in_flight_position_lands_after_write_back():
    bench = Bench()
    bench.accept([Quad(6, 6)])
    bench.run(6)
    beat = bench.beats[0][1]
    bench.step(tile_request=TileRequest(store=False, position=position_of(6, 6), data=0x55))
    bench.run(3)
    bench.write_back(beat, data=[0x66])
    bench.run(8)
    assert bench.packer.tile[position_of(6, 6)] == 0x55


# Tile request timing

def tile_stages(packer, position):
    """Pin register full, held request waiting, position taken by the tile port, and ready."""
    return (int(packer.tile_pin is not None), int(packer.tile_held is not None),
            int(packer.owner.get(position) == "tile"), packer.outputs["tls_req_ready"])


def offer(bench, request, **inputs):
    """One edge with the request offered; returns whether that edge accepted it."""
    ready = bench.packer.outputs["tls_req_ready"]
    bench.step(tile_request=request, **inputs)
    return bool(ready)


@pytest.mark.parametrize("store", [False, True])
def test_tile_request_stages_by_edge(store):
    bench = Bench()
    bench.run(2)
    position = position_of(9, 2)
    bench.packer.tile[position] = 0x3C
    assert offer(bench, TileRequest(store=store, position=position, data=0x1F))
    stages = [tile_stages(bench.packer, position)]
    for _ in range(3):
        bench.step()
        stages.append(tile_stages(bench.packer, position))
    # Edges A to A+3: pin register, held, started, access done
    assert stages == [(1, 0, 0, 0), (0, 1, 0, 1), (0, 0, 1, 1), (0, 0, 0, 1)]
    assert bench.packer.tile[position] == (0x3C if store else 0x1F)


def test_tile_load_writes_at_third_edge():
    bench = Bench()
    bench.run(2)
    position = position_of(20, 7)
    assert offer(bench, TileRequest(store=False, position=position, data=0xAA))
    written = []
    for edge in range(1, 6):
        bench.step()
        written.append((edge, bench.packer.tile[position]))
    assert written == [(1, 0), (2, 0), (3, 0xAA), (4, 0xAA), (5, 0xAA)]


def test_tile_store_response_at_sixth_edge():
    bench = Bench()
    bench.run(2)
    position = position_of(17, 30)
    bench.packer.tile[position] = 0x5EED
    assert offer(bench, TileRequest(store=True, position=position), tls_rsp_ready=False)
    valid = []
    for _ in range(8):
        bench.step(tls_rsp_ready=False)
        valid.append(bench.packer.outputs["tls_rsp_valid"])
    assert valid == [0, 0, 0, 0, 0, 1, 1, 1]
    assert bench.packer.outputs["tls_rsp_index"] == position
    assert bench.packer.outputs["tls_rsp_data"] == 0x5EED


def test_tile_store_responses_wait_in_order():
    bench = Bench()
    bench.run(2)
    positions = [position_of(1, 21), position_of(2, 21)]
    for position in positions:
        bench.packer.tile[position] = 0x100 + position
    assert offer(bench, TileRequest(store=True, position=positions[0]), tls_rsp_ready=False)
    bench.step(tls_rsp_ready=False)
    assert offer(bench, TileRequest(store=True, position=positions[1]), tls_rsp_ready=False)
    for _ in range(4):
        bench.step(tls_rsp_ready=False)
    for _ in range(6):
        assert bench.packer.outputs["tls_rsp_valid"] == 1
        assert bench.packer.outputs["tls_rsp_index"] == positions[0]
        bench.step(tls_rsp_ready=False)
    # The second row follows at the edge that takes the first
    bench.step()
    outputs = bench.packer.outputs
    assert (outputs["tls_rsp_valid"], outputs["tls_rsp_index"]) == (1, positions[1])
    assert outputs["tls_rsp_data"] == 0x100 + positions[1]
    bench.step()
    assert bench.packer.outputs["tls_rsp_valid"] == 0
    assert bench.packer.outputs["tls_rsp_index"] == positions[1]


def test_quad_goes_before_request_in_pin_register():
    bench = Bench()
    bench.run(2)
    position = position_of(14, 6)
    bench.packer.tile[position] = 0xD0
    arrived = bench.accept([Quad(14, 6)])
    assert offer(bench, TileRequest(store=True, position=position))

    # Picked in the cycle after the request's accepting edge, which is still in the pin register
    bench.run(5)
    assert [edge for edge, _ in bench.beats] == [arrived + 5]
    beat = bench.beats[0][1]
    assert beat.data == [0xD0]

    # The request waits held for the quad's write-back and returns the written row
    assert bench.packer.tile_held.position == position
    assert not bench.packer.outputs["tls_rsp_valid"]
    bench.write_back(beat, data=[0x5A])
    valid = []
    for _ in range(8):
        bench.step(tls_rsp_ready=False)
        valid.append(bench.packer.outputs["tls_rsp_valid"])
    assert valid.index(1) + 1 == 7
    assert bench.packer.outputs["tls_rsp_data"] == 0x5A


@pytest.mark.parametrize("store", [False, True])
def test_waiting_request_edges_after_write_back(store):
    bench = Bench()
    position = position_of(22, 9)
    bench.accept([Quad(22, 9)])
    bench.run(6)
    beat = bench.beats[0][1]
    assert offer(bench, TileRequest(store=store, position=position, data=0x99))
    bench.run(3)
    bench.write_back(beat, data=[0x44])

    # E = W+2 gives the position back, the start takes it at E+1, the access is at E+2
    trace = []
    for _ in range(8):
        bench.step(tls_rsp_ready=False)
        trace.append((bench.packer.owner.get(position), bench.packer.tile[position],
                      bench.packer.outputs["tls_rsp_valid"]))
    owners = [owner for owner, _, _ in trace]
    assert owners[:4] == [beat.quads[0].sequence, None, "tile", None]
    rows = [row for _, row, _ in trace]
    assert rows[:4] == [0, 0x44, 0x44, 0x44 if store else 0x99]
    valid = [rsp for _, _, rsp in trace]
    assert valid == ([0] * 6 + [1, 1] if store else [0] * 8)
    if store:
        assert bench.packer.outputs["tls_rsp_data"] == 0x44


# A load to a free position, seen through the reads behind it

def first_edge_of(bench, primitive):
    return next((edge, beat) for edge, beat in bench.beats
                if any(quad.primitive == primitive for quad in beat.quads))


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_load_to_free_position_and_quad_behind(offset):
    bench = Bench()
    bench.run(2)
    position = position_of(21, 9)
    bench.packer.tile[position] = 0x0D
    load = TileRequest(store=False, position=position, data=0x1A)
    quad = [Quad(21, 9, primitive=7)]
    if offset < 0:
        bench.step(quads=quad)
    assert offer(bench, load, quads=quad if offset == 0 else ())
    accepted = bench.edge_number
    if offset > 0:
        bench.step(quads=quad)
    bench.run(10)
    edge, beat = first_edge_of(bench, 7)
    if offset < 0:
        # Picked while the load is in the pin register: the quad goes first
        assert (edge - accepted, beat.data) == (4, [0x0D])
        bench.write_back(beat, data=[0x2B])
        bench.run(6)
        assert bench.packer.tile[position] == 0x1A
    else:
        assert (edge - accepted, beat.data) == (7, [0x1A])


def test_store_behind_load_to_free_position():
    bench = Bench()
    bench.run(2)
    position = position_of(22, 9)
    assert offer(bench, TileRequest(store=False, position=position, data=0x3C),
                 quads=[Quad(22, 9, primitive=8)], tls_rsp_ready=False)
    accepted = bench.edge_number
    bench.step(tls_rsp_ready=False)
    assert offer(bench, TileRequest(store=True, position=position), tls_rsp_ready=False)
    valid = []
    for _ in range(10):
        bench.step(tls_rsp_ready=False)
        valid.append(bench.packer.outputs["tls_rsp_valid"])
    assert valid.index(1) + 3 == 8
    assert bench.packer.outputs["tls_rsp_data"] == 0x3C
    edge, beat = first_edge_of(bench, 8)
    assert (edge - accepted, beat.data) == (9, [0x3C])


def test_load_gives_way_to_write_back_in_its_bank():
    bench = Bench()
    other = next(p for p in range(POSITIONS) if bank_of(p) == 5)
    position = next(p for p in range(other + 1, POSITIONS) if bank_of(p) == 5)
    bench.accept([Quad(other & 31, other >> 5)])
    bench.run(6)
    beat = bench.beats[0][1]
    assert offer(bench, TileRequest(store=False, position=position, data=0x4D),
                 quads=[Quad(position & 31, position >> 5, primitive=9)])
    accepted = bench.edge_number
    bench.write_back(beat, data=[0x11])
    bench.run(10)
    edge, quad_beat = first_edge_of(bench, 9)
    assert (edge - accepted, quad_beat.data) == (8, [0x4D])


def test_store_gives_way_to_beat_in_its_bank():
    bench = Bench()
    bench.run(2)
    other = next(p for p in range(POSITIONS) if bank_of(p) == 3)
    position = next(p for p in range(other + 1, POSITIONS) if bank_of(p) == 3)
    bench.packer.tile[position] = 0x5E
    assert offer(bench, TileRequest(store=True, position=position),
                 quads=[Quad(other & 31, other >> 5, primitive=10)], tls_rsp_ready=False)
    accepted = bench.edge_number
    valid = []
    for _ in range(8):
        bench.step(tls_rsp_ready=False)
        valid.append(bench.packer.outputs["tls_rsp_valid"])
    assert first_edge_of(bench, 10)[0] - accepted == 5
    assert valid.index(1) + 1 == 7
    assert bench.packer.outputs["tls_rsp_data"] == 0x5E


def test_tile_requests_accepted_every_second_edge():
    bench = Bench()
    bench.run(2)
    positions = [position_of(x, 9) for x in range(4)]
    accepted = []
    taken = {}
    pending = list(positions)
    for edge in range(12):
        request = TileRequest(store=False, position=pending[0], data=edge) if pending else None
        if request is not None and offer(bench, request):
            accepted.append(edge)
            pending.pop(0)
        elif request is None:
            bench.step()
        for position in positions:
            if bench.packer.owner.get(position) == "tile" and position not in taken:
                taken[position] = edge
    assert accepted == [0, 2, 4, 6]
    assert [taken[position] for position in positions] == [2, 4, 6, 8]


def test_tile_pin_register_holds_while_request_waits():
    bench = Bench()
    bench.accept([Quad(5, 5)])
    bench.run(6)
    beat = bench.beats[0][1]
    waiting = position_of(5, 5)
    assert waiting in bench.packer.owner
    assert offer(bench, TileRequest(store=True, position=waiting))
    bench.step()
    assert bench.packer.tile_held.position == waiting
    assert bench.packer.outputs["tls_req_ready"] == 1

    # Second request fills the pin register behind the waiting one
    second = TileRequest(store=False, position=position_of(12, 3), data=0x42)
    assert offer(bench, second)
    third = TileRequest(store=False, position=position_of(13, 3), data=0x43)
    for _ in range(4):
        assert not offer(bench, third)
        assert bench.packer.tile_pin is second
        assert bench.packer.outputs["tls_req_ready"] == 0

    # Write-back lands at W+2, the start takes the position at W+3, the access ends at W+4
    writeback = WriteBack(wave=beat.wave, lane=beat.lane, slot_valid=1, data=[0x77] + [0] * 7,
                          mask=[FULL_MASK] + [0] * 7)
    assert not offer(bench, third, writeback=writeback)
    written = bench.edge_number
    trace = {}
    accepted_at = None
    while accepted_at is None and bench.edge_number < written + 10:
        if offer(bench, third):
            accepted_at = bench.edge_number
        trace[bench.edge_number - written] = (
            waiting in bench.packer.owner, bench.packer.owner.get(waiting),
            bench.packer.tile_held is second, bench.packer.outputs["tls_req_ready"])
    assert trace[1] == (True, 0, False, 0)
    assert trace[2] == (False, None, False, 0)
    assert trace[3] == (True, "tile", False, 0)
    assert trace[4] == (False, None, True, 1)
    assert accepted_at == written + 5


def test_tile_ready_low_while_four_stores_open():
    bench = Bench()
    bench.run(2)
    accepted = []
    for edge in range(14):
        request = TileRequest(store=True, position=position_of(edge, 11))
        if offer(bench, request, tls_rsp_ready=False):
            accepted.append(edge)
    assert accepted == [0, 2, 4, 6]
    assert bench.packer.stores_open == 4
    assert bench.packer.outputs["tls_rsp_valid"] == 1
    assert bench.packer.outputs["tls_req_ready"] == 0

    # Taking one response frees one store
    assert not offer(bench, TileRequest(store=True, position=position_of(0, 12)))
    assert bench.packer.stores_open == 3
    assert bench.packer.outputs["tls_req_ready"] == 1
    assert offer(bench, TileRequest(store=True, position=position_of(1, 12)), tls_rsp_ready=False)
    assert bench.packer.outputs["tls_req_ready"] == 0
    for _ in range(3):
        assert not offer(bench, TileRequest(store=False, position=position_of(2, 12)),
                         tls_rsp_ready=False)


def test_tile_loads_are_not_counted_as_open_stores():
    bench = Bench()
    bench.run(2)
    accepted = 0
    for edge in range(20):
        if offer(bench, TileRequest(store=False, position=position_of(edge, 13), data=edge),
                 tls_rsp_ready=False):
            accepted += 1
    assert accepted == 10
    assert bench.packer.stores_open == 0


# Ring stop

def ring_run(packer, flits, core_in_reset=False):
    out = []
    for flit in flits + [None, None]:
        out.append(packer.ring_edge(flit, core_in_reset=core_in_reset))
    return out


def test_ring_read_busy_then_data():
    packer = PixelPacker()
    out = ring_run(packer, [ring_flit(OP_READ, REG_IDENT)])
    assert out[2] >> 28 == OP_BUSY
    ring_run(packer, [None] * 10)
    out = ring_run(packer, [ring_flit(OP_READ, REG_IDENT)])
    assert out[2] >> 28 == OP_DATA and out[2] & 0xFFFF == 0x0108
    out = ring_run(packer, [ring_flit(OP_READ, REG_IDENT)])
    assert out[2] >> 28 == OP_BUSY


def test_ring_write_busy_and_in_reset():
    packer = PixelPacker()
    out = ring_run(packer, [ring_flit(OP_WRITE, REG_TIMEOUT, 7), ring_flit(OP_READ, REG_TIMEOUT)])
    assert [flit >> 28 for flit in out[2:4]] == [OP_DONE, OP_BUSY]
    ring_run(packer, [None] * 10)
    assert packer.timeout == 7
    out = ring_run(packer, [ring_flit(OP_READ, 0)], core_in_reset=True)
    assert out[2] >> 28 == OP_IN_RESET


def test_ring_forwarding():
    packer = PixelPacker()
    request = ring_flit(OP_READ, 3, hops=2)
    response = ring_flit(OP_DATA, 3, 9, hops=4)
    out = ring_run(packer, [request, response, ring_flit(0, 0)])
    assert out[2] == ring_flit(OP_READ, 3, hops=1)
    assert out[3] == response
    assert out[4] == ring_flit(0, 0)


def test_full_tile_rate():
    bench = Bench(credits=16)
    quads = [Quad(morton_position(i) & 31, morton_position(i) >> 5) for i in range(256)]
    edges = []
    for group in range(0, 256, 8):
        edges.append(bench.accept(quads[group:group + 8]))
        for edge, beat in bench.beats[-1:]:
            if edge == bench.edge_number:
                bench.credit_queue += 1
    bench.run(10)
    delivered = sum(len(beat.quads) for _, beat in bench.beats)
    assert delivered == 256
    assert edges[-1] - edges[0] == len(edges) - 1
