"""Cycle-level reference model of the pixel packer's ports and registers."""

from dataclasses import dataclass, field

WINDOW_ENTRIES = 32
WAVE_IDS = 32
WAVE_LANES = 16
BANKS = 8
ROWS = 128
POSITIONS = 1024
ROW_BITS = 256
CREDIT_MAX = 255
TIMEOUT_RESET = 32
OPEN_STORE_LIMIT = 4

# Choices where the specification leaves the timing open. The testbench
# accepts a range around each of them.
WAVE_FREE_DELAY = 1        # cycles from the last write-back edge (or the close) to a free ID
RING_CROSSING_CYCLES = 8

OP_READ = 1
OP_WRITE = 2
OP_DONE = 8
OP_DATA = 9
OP_BUSY = 10
OP_IN_RESET = 11

REG_IDENT = 0x00
REG_TIMEOUT = 0x01
REG_STATUS = 0x02
REG_CREDITS = 0x03
REG_FREE_WAVES = 0x04
REG_QUADS_IN = 0x10
REG_BEATS_OUT = 0x11
REG_WAVES_OUT = 0x12
REG_WB_DROPPED = 0x13
REG_TILE_LOADS = 0x14
REG_TILE_STORES = 0x15
REG_CREDIT_STALLS = 0x16
COUNTERS = (REG_QUADS_IN, REG_BEATS_OUT, REG_WAVES_OUT, REG_WB_DROPPED,
            REG_TILE_LOADS, REG_TILE_STORES, REG_CREDIT_STALLS)


# Bank map

def position_of(x, y):
    return (y << 5) | x


def bank_of(position):
    x = position & 31
    y = position >> 5
    bit2 = ((x >> 1) ^ (y >> 1)) & 1
    bit1 = ((x >> 2) ^ y) & 1
    bit0 = (x ^ (y >> 2)) & 1
    return (bit2 << 2) | (bit1 << 1) | bit0


def row_of(position):
    x = position & 31
    y = position >> 5
    return (y << 2) | (x >> 3)


def morton_position(index):
    x = 0
    y = 0
    for bit in range(5):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return position_of(x, y)


def merge_row(old, data, mask):
    result = old
    for byte in range(32):
        if (mask >> byte) & 1:
            lane = 0xFF << (8 * byte)
            result = (result & ~lane) | (data & lane)
    return result


# Descriptors

@dataclass
class Quad:
    x: int
    y: int
    coverage: int = 0xF
    state: int = 0
    primitive: int = 0
    sequence: int = -1

    @property
    def position(self):
        return position_of(self.x, self.y)

    @property
    def bank(self):
        return bank_of(self.position)

    @property
    def row(self):
        return row_of(self.position)

    def descriptor(self):
        return (self.x | (self.y << 5) | (self.coverage << 10)
                | (self.state << 14) | (self.primitive << 24))

    @classmethod
    def from_descriptor(cls, value, sequence=-1):
        return cls(x=value & 31, y=(value >> 5) & 31,
                   coverage=(value >> 10) & 15, state=(value >> 14) & 1023,
                   primitive=(value >> 24) & 0xFFFFFF, sequence=sequence)


@dataclass
class Beat:
    wave: int
    lane: int
    last: bool
    state: int
    quads: list
    data: list = field(default_factory=list)


@dataclass
class WriteBack:
    wave: int
    lane: int
    slot_valid: int
    data: list
    mask: list


@dataclass
class TileRequest:
    store: bool
    position: int
    data: int = 0


@dataclass
class Wave:
    ident: int
    state: int
    lanes: int = 0
    closed: bool = False
    positions: dict = field(default_factory=dict)
    written: set = field(default_factory=set)
    close_cycle: int = -1
    last_write_edge: int = -1


# Pick rule, shared by the model and its tests

def eligible_entries(window, owned, held_position):
    """Entries, oldest first, that the pick may take in this cycle."""
    seen = set()
    result = []
    for quad in window:
        position = quad.position
        first_at_position = position not in seen
        seen.add(position)
        if not first_at_position:
            continue
        if position in owned or position == held_position:
            continue
        result.append(quad)
    return result


def choose_beat(eligible, state, lanes_sent, beat_quads):
    """Quads of one beat in slot order: the oldest per bank, then the oldest of those."""
    limit = min(beat_quads, WAVE_LANES - lanes_sent)
    candidates = {}
    for quad in eligible:
        if quad.state == state and quad.bank not in candidates:
            candidates[quad.bank] = quad
    chosen = sorted(candidates.values(), key=lambda quad: quad.sequence)
    return chosen[:limit]


class PixelPacker:
    """Core side at one call per core_clk rising edge; ring stop at one call per ring_clk edge."""

    def __init__(self, beat_quads=8):
        assert beat_quads in (4, 8)
        self.beat_quads = beat_quads
        self.tile = [0] * POSITIONS
        self.core_reset()
        self.ring_reset()

    # Core reset

    def core_reset(self):
        self.edge_count = 0
        self.in_reset = True
        self.west = []
        self.window = []
        self.sequence = 0
        self.owner = {}
        self.wave_open = None
        self.waves = {}
        self.idle_cycles = 0
        self.credits = 0
        self.read_pipe = [None, None, None]
        self.write_pipe = [None, None]
        self.tile_pin = None
        self.tile_held = None
        self.tile_active = None
        self.tile_read_pipe = [None, None, None]
        self.responses = []
        self.stores_open = 0
        self.rsp_index = 0
        self.rsp_data = 0
        self.timeout = TIMEOUT_RESET
        self.counters = {address: 0 for address in COUNTERS}
        self.outputs = self._reset_outputs()
        self.pending_write = None

    def _reset_outputs(self):
        return {"quad_ready": 0, "wb_ready": 0, "tls_req_ready": 0,
                "rd_valid": 0, "beat": None, "tls_rsp_valid": 0,
                "tls_rsp_index": 0, "tls_rsp_data": 0, "tls_idle": 0}

    def hold_reset(self):
        """An edge at which the core is in reset."""
        last_beat = self.outputs.get("beat")
        rsp = (self.rsp_index, self.rsp_data)
        self.core_reset()
        self.outputs["beat"] = last_beat
        self.rsp_index, self.rsp_data = rsp

    # Registers

    def free_waves(self):
        if self.in_reset:
            return 0
        return WAVE_IDS - len(self.waves)

    def idle(self):
        return (not self.west and not self.window and not self.owner
                and self.tile_pin is None and self.tile_held is None
                and self.tile_active is None
                and all(stage is None for stage in self.write_pipe))

    def register_read(self, address):
        if address == REG_IDENT:
            return 0x0100 + self.beat_quads
        if address == REG_TIMEOUT:
            return self.timeout
        if address == REG_STATUS:
            return int(self.outputs["tls_idle"]) | (int(self.wave_open is not None) << 1)
        if address == REG_CREDITS:
            return self.credits
        if address == REG_FREE_WAVES:
            return self.free_waves()
        if address in self.counters:
            return self.counters[address] & 0xFFFF
        return 0

    def register_write(self, address, data):
        if address == REG_TIMEOUT:
            self.timeout = data & 0xFFFF
        elif address in self.counters:
            self.counters[address] = 0

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & 0xFFFF

    # Wave IDs

    def lowest_free_wave(self, cycle):
        for ident in range(WAVE_IDS):
            if ident not in self.waves:
                return ident
        return None

    def retire_waves(self, cycle):
        for ident in list(self.waves):
            wave = self.waves[ident]
            if not wave.closed or len(wave.written) != wave.lanes:
                continue
            ready = max(wave.close_cycle + 1, wave.last_write_edge + WAVE_FREE_DELAY)
            if cycle >= ready:
                del self.waves[ident]

    # Pick, for the cycle that ends at the coming edge

    def pick(self, cycle):
        # Only the held request keeps its position out, up to its start cycle.
        # A request still in the pin register does not, so a quad there can go first.
        held = self.tile_held.position if self.tile_held is not None else None
        eligible = eligible_entries(self.window, self.owner, held)
        timeout = max(self.timeout, 1)
        due = None
        if self.wave_open is None:
            if eligible and self.lowest_free_wave(cycle) is not None:
                due = "open"
        else:
            wave = self.waves[self.wave_open]
            if eligible and eligible[0].state != wave.state:
                due = "close"
            elif self.window and not eligible:
                due = "close"
            elif self.idle_cycles >= timeout:
                due = "close"
            elif eligible:
                due = "quads"
        if due is None:
            return None, eligible
        if self.credits == 0:
            self.count(REG_CREDIT_STALLS)
            return None, eligible
        if due == "open":
            ident = self.lowest_free_wave(cycle)
            self.waves[ident] = Wave(ident=ident, state=eligible[0].state)
            self.wave_open = ident
            due = "quads"
        wave = self.waves[self.wave_open]
        if due == "close":
            beat = Beat(wave=wave.ident, lane=wave.lanes, last=True, state=wave.state, quads=[])
            self.close_wave(wave, cycle)
            return beat, eligible
        quads = choose_beat(eligible, wave.state, wave.lanes, self.beat_quads)
        beat = Beat(wave=wave.ident, lane=wave.lanes, last=False, state=wave.state, quads=quads)
        for slot, quad in enumerate(quads):
            wave.positions[wave.lanes + slot] = quad.position
        wave.lanes += len(quads)
        if wave.lanes == WAVE_LANES:
            beat.last = True
            self.close_wave(wave, cycle)
        return beat, eligible

    def close_wave(self, wave, cycle):
        wave.closed = True
        wave.close_cycle = cycle
        self.wave_open = None
        self.count(REG_WAVES_OUT)

    # One core_clk rising edge

    def edge(self, quads=(), rd_credit=False, writeback=None, tile_request=None,
             tls_rsp_ready=True, reset=False):
        """Inputs are those sampled at this edge. Returns the registered outputs after it."""
        if reset:
            self.hold_reset()
            return self.outputs
        cycle = self.edge_count
        self.edge_count += 1
        was_ready = self.outputs
        if self.in_reset:
            # first edge out of reset: ports come up at this edge
            self.in_reset = False
            self.outputs = self._reset_outputs()
            self.outputs["beat"] = was_ready["beat"]
            self.outputs["wb_ready"] = 1
            self.outputs["quad_ready"] = 1
            self.outputs["tls_req_ready"] = 1
            self.outputs["tls_idle"] = 1
            self.outputs["tls_rsp_index"] = self.rsp_index
            self.outputs["tls_rsp_data"] = self.rsp_data
            return self.outputs

        self.retire_waves(cycle)
        beat = None
        tile_start = False
        if self.tile_held is not None and self.tile_held.position not in self.owner:
            tile_start = True
        beat, _ = self.pick(cycle)
        if self.wave_open is not None:
            if beat is not None and beat.quads:
                self.idle_cycles = 0
            else:
                self.idle_cycles += 1
        else:
            self.idle_cycles = 0

        # SRAM accesses at this edge: beat reads, then write-back writes
        reading = self.read_pipe[0]
        if reading is not None:
            reading.data = [self.tile[quad.position] for quad in reading.quads]
        read_banks = {quad.bank for quad in reading.quads} if reading is not None else set()
        landing = self.write_pipe[1]
        write_banks = set()
        if landing is not None:
            for position, data, mask in landing:
                self.tile[position] = merge_row(self.tile[position], data, mask)
                self.owner.pop(position, None)
                write_banks.add(bank_of(position))

        # Tile port access at this edge
        tile_done = None
        row_read = None
        if self.tile_active is not None:
            request = self.tile_active
            if request.store and bank_of(request.position) not in read_banks:
                row_read = (request.position, self.tile[request.position])
                tile_done = request
            elif not request.store and bank_of(request.position) not in write_banks:
                self.tile[request.position] = request.data
                tile_done = request
            if tile_done is not None:
                self.owner.pop(request.position, None)
                self.tile_active = None
                self.count(REG_TILE_STORES if request.store else REG_TILE_LOADS)

        # Store row through the bank read data register and the queue to the port
        if self.tile_read_pipe[-1] is not None:
            self.responses.append(self.tile_read_pipe[-1])
        self.tile_read_pipe = [row_read] + self.tile_read_pipe[:-1]

        # Start, taking the position
        if tile_start:
            self.tile_active = self.tile_held
            self.tile_held = None
            self.owner[self.tile_active.position] = "tile"

        # Pin register to held request
        # The held stage keeps a started request until its access is done, so the
        # next request moves up only once nothing waits or is started.
        if self.tile_pin is not None and self.tile_held is None and self.tile_active is None:
            self.tile_held = self.tile_pin
            self.tile_pin = None

        # Pipelines and ownership from the pick
        delivered = self.read_pipe[2]
        self.read_pipe = [beat] + self.read_pipe[:2]
        if beat is not None:
            self.credits -= 1
            self.count(REG_BEATS_OUT)
            for quad in beat.quads:
                self.window.remove(quad)
                self.owner[quad.position] = quad.sequence

        # Window entry from the west register
        self.window.extend(self.west)
        self.west = []
        accepted = 0
        if was_ready["quad_ready"]:
            for quad in quads:
                quad.sequence = self.sequence
                self.sequence += 1
                self.west.append(quad)
                accepted += 1
        self.count(REG_QUADS_IN, accepted)

        if rd_credit:
            self.credits = min(self.credits + 1, CREDIT_MAX)

        # Write-back accept and lookup
        self.write_pipe = [None, self.write_pipe[0]]
        if writeback is not None and was_ready["wb_ready"]:
            self.write_pipe[0] = self.lookup(writeback, cycle + 1)

        # Tile request accept
        request_accepted = False
        if tile_request is not None and was_ready["tls_req_ready"]:
            self.tile_pin = tile_request
            self.stores_open += int(tile_request.store)
            request_accepted = True

        # Responses
        if self.responses and was_ready["tls_rsp_valid"] and tls_rsp_ready:
            self.responses.pop(0)
            self.stores_open -= 1
        if self.responses:
            self.rsp_index, self.rsp_data = self.responses[0]

        outputs = self._reset_outputs()
        outputs["wb_ready"] = 1
        picked = len(beat.quads) if beat is not None else 0
        outputs["quad_ready"] = int(len(self.window) + len(self.west) + picked <= WINDOW_ENTRIES - 8)
        outputs["tls_req_ready"] = int(self.tile_pin is None and self.stores_open < OPEN_STORE_LIMIT)
        outputs["rd_valid"] = int(delivered is not None)
        outputs["beat"] = delivered if delivered is not None else was_ready["beat"]
        outputs["tls_rsp_valid"] = int(bool(self.responses))
        outputs["tls_rsp_index"] = self.rsp_index
        outputs["tls_rsp_data"] = self.rsp_data
        outputs["tls_idle"] = int(self.idle() and not accepted and not request_accepted)
        self.outputs = outputs
        return outputs

    def lookup(self, writeback, edge):
        """Slots that land two edges after the accepting edge; dropped ones are counted."""
        writes = []
        banks = set()
        wave = self.waves.get(writeback.wave)
        for slot in range(self.beat_quads):
            if not (writeback.slot_valid >> slot) & 1:
                continue
            lane = writeback.lane + slot
            if wave is None or lane >= WAVE_LANES or lane in wave.written or lane not in wave.positions:
                self.count(REG_WB_DROPPED)
                continue
            # A malformed beat with two slots in one bank writes only the lowest of them.
            bank = bank_of(wave.positions[lane])
            if bank in banks:
                self.count(REG_WB_DROPPED)
                continue
            banks.add(bank)
            wave.written.add(lane)
            wave.last_write_edge = edge
            writes.append((wave.positions[lane], writeback.data[slot], writeback.mask[slot]))
        return writes or None

    # Ring stop, one call per ring_clk rising edge

    def ring_reset(self):
        self.ring_pipe = [None, None]
        self.ring_pending = None
        self.ring_held = None

    def ring_edge(self, flit=None, core_in_reset=False, ring_in_reset=False):
        """Takes the flit sampled at this edge; returns the flit that leaves from this edge."""
        if ring_in_reset:
            self.ring_reset()
            return None
        leaving = self.ring_pipe[1]
        answer = None
        if flit is not None:
            answer = self.ring_answer(flit, core_in_reset)
        self.ring_pipe = [answer, self.ring_pipe[0]]
        if self.ring_pending is not None:
            self.ring_pending["cycles"] -= 1
            if core_in_reset:
                self.ring_pending = None
            elif self.ring_pending["cycles"] == 0:
                access = self.ring_pending
                self.ring_pending = None
                if access["write"]:
                    self.register_write(access["address"], access["data"])
                else:
                    self.ring_held = (access["address"], self.register_read(access["address"]))
        return leaving

    def ring_answer(self, flit, core_in_reset):
        opcode = (flit >> 28) & 15
        hops = (flit >> 24) & 15
        address = (flit >> 16) & 255
        data = flit & 0xFFFF
        if opcode not in (OP_READ, OP_WRITE):
            return flit
        if hops != 0:
            return (flit & ~(15 << 24)) | ((hops - 1) << 24)

        def reply(code, value=data):
            return (code << 28) | (address << 16) | (value & 0xFFFF)

        if core_in_reset:
            return reply(OP_IN_RESET)
        if self.ring_pending is not None:
            return reply(OP_BUSY)
        if opcode == OP_WRITE:
            self.ring_pending = {"write": True, "address": address, "data": data,
                                 "cycles": RING_CROSSING_CYCLES}
            return reply(OP_DONE)
        if self.ring_held is not None and self.ring_held[0] == address:
            value = self.ring_held[1]
            self.ring_held = None
            return reply(OP_DATA, value)
        self.ring_pending = {"write": False, "address": address, "data": data,
                             "cycles": RING_CROSSING_CYCLES}
        return reply(OP_BUSY)


def ring_flit(opcode, address, data=0, hops=0):
    return (opcode << 28) | (hops << 24) | (address << 16) | (data & 0xFFFF)
