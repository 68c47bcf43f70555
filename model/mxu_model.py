"""Transaction-level reference model of mxu."""

from dataclasses import dataclass, field

COLUMNS = 4
ROWS = 4
TILES = 16
SLOTS = 8
LANES = 8
LATENCY = 8
SUM_BITS = 21

RESET_SEGMENT = 0x0
RESET_MASK_MAP = 0xFAC688
RESET_TILE_ENABLE = 0xFFFF

ADDR_SEGMENT = 0x00
ADDR_MASK_MAP = 0x01
ADDR_TILE_ENABLE = 0x02
ADDR_STATUS = 0x03
ADDR_COUNT_A = 0x04
ADDR_COUNT_B = 0x05
ADDR_COUNT_WEIGHT = 0x06
ADDR_COUNT_CONFLICT = 0x07
ADDR_ACTIVE_DEFINED = 0x08


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def byte_at(word, index):
    return to_signed(word >> (8 * index), 8)


@dataclass(frozen=True)
class Segment:
    slot: int
    tiles: tuple
    mask_bit: int


@dataclass(frozen=True)
class Config:
    segment: int = RESET_SEGMENT
    mask_map: int = RESET_MASK_MAP
    tile_enable: int = RESET_TILE_ENABLE

    def map_entry(self, half_row):
        return (self.mask_map >> (3 * half_row)) & 7

    def enabled(self, tile):
        return bool((self.tile_enable >> tile) & 1)

    def segments(self):
        found = []
        for row in range(ROWS):
            first = 4 * row
            if (self.segment >> row) & 1:
                found.append(Segment(2 * row, tuple(range(first, first + 4)), self.map_entry(2 * row)))
            else:
                found.append(Segment(2 * row, (first, first + 1), self.map_entry(2 * row)))
                found.append(Segment(2 * row + 1, (first + 2, first + 3), self.map_entry(2 * row + 1)))
        return found

    def live(self, segment):
        return any(self.enabled(tile) for tile in segment.tiles)

    def used(self):
        bits = 0
        for segment in self.segments():
            if self.live(segment):
                bits |= 1 << segment.mask_bit
        return bits

    def collide(self, mask_a, mask_b):
        return bool(mask_a & mask_b & self.used())

    def segment_of_tile(self, tile):
        for segment in self.segments():
            if tile in segment.tiles:
                return segment
        raise ValueError(f"tile {tile} out of range")


@dataclass
class TokenBeat:
    cycle: int
    data: int
    mask: int
    tag: int
    accepted: int = None


@dataclass
class WeightBeat:
    cycle: int
    tile: int
    data: int
    swap: bool = False
    accepted: int = None


@dataclass(frozen=True)
class Result:
    cycle: int
    slot: int
    tag: int
    sums: tuple


@dataclass
class Counters:
    a: int = 0
    b: int = 0
    weight: int = 0
    conflict: int = 0

    def wrap(self):
        for name in ("a", "b", "weight", "conflict"):
            setattr(self, name, getattr(self, name) % (1 << 32))


@dataclass
class Trace:
    results: list = field(default_factory=list)
    last_cycle: int = 0


class UndefinedWeights(Exception):
    pass


class Mxu:
    """One core-clock step per cycle, with run held high outside core resets.

    With guard set (release 1.1) a tile adds zero to every sum until a swap
    has copied a fully written shadow set into its active set since the last
    core reset. With guard clear (release 1.0) using such a tile is an error.
    """

    def __init__(self, config=None, columns=COLUMNS, guard=True):
        self.config = config or Config()
        self.columns = columns
        self.guard = guard
        self.reset_core()

    def reset_core(self):
        self.shadow = [[None] * (LANES * self.columns) for _ in range(TILES)]
        self.active = [[None] * (LANES * self.columns) for _ in range(TILES)]
        self.shadow_defined = [False] * TILES
        self.active_defined = [False] * TILES
        self.counters = Counters()

    # weight sets

    def write_half(self, tile, data, high):
        half = LANES // 2 * self.columns
        base = half if high else 0
        for index in range(base, base + half):
            self.shadow[tile][index] = byte_at(data, index)
        if high:
            self.shadow_defined[tile] = True

    def swap(self, tile):
        for member in self.config.segment_of_tile(tile).tiles:
            self.active[member] = list(self.shadow[member])
            self.active_defined[member] = self.shadow_defined[member]

    # registers as a ring read returns them once the mirror has caught up

    def read_register(self, address):
        values = {
            ADDR_SEGMENT: self.config.segment,
            ADDR_MASK_MAP: self.config.mask_map,
            ADDR_TILE_ENABLE: self.config.tile_enable,
            ADDR_STATUS: 0,
            ADDR_COUNT_A: self.counters.a,
            ADDR_COUNT_B: self.counters.b,
            ADDR_COUNT_WEIGHT: self.counters.weight,
            ADDR_COUNT_CONFLICT: self.counters.conflict,
        }
        if self.guard:
            values[ADDR_ACTIVE_DEFINED] = sum(1 << tile for tile in range(TILES) if self.active_defined[tile])
        return values.get(address, 0) % (1 << 32)

    # arithmetic

    def tile_sums(self, tile, data):
        if self.guard and not self.active_defined[tile]:
            return [0] * self.columns
        chunk = data >> (64 * (tile % 4))
        weights = self.active[tile]
        if any(weight is None for weight in weights):
            return None
        sums = []
        for column in range(self.columns):
            total = 0
            for lane in range(LANES):
                total += byte_at(chunk, lane) * weights[lane * self.columns + column]
            sums.append(total)
        return sums

    def segment_result(self, segment, data):
        sums = [0] * self.columns
        for tile in segment.tiles:
            if not self.config.enabled(tile):
                continue
            partial = self.tile_sums(tile, data)
            if partial is None:
                raise UndefinedWeights(f"tile {tile} is used before its weights were written and swapped")
            sums = [total + term for total, term in zip(sums, partial)]
        return tuple(sums)

    # cycle loop

    def run(self, a_beats=(), b_beats=(), weight_beats=(), drain=LATENCY + 1, core_resets=()):
        """Steps until every beat has been taken and the pipeline is empty.

        core_resets holds (cycle, length) pairs. Such a reset acts at the start
        of its cycle, drops every beat in flight, and no port accepts for
        length cycles. The readies of the block fall earlier than that.
        """
        resets = dict(core_resets)
        held_until = -1
        queues = {
            "a": sorted(a_beats, key=lambda beat: beat.cycle),
            "b": sorted(b_beats, key=lambda beat: beat.cycle),
            "w": sorted(weight_beats, key=lambda beat: beat.cycle),
        }
        trace = Trace()
        pending_weights = []
        last_weight_accept = None
        cycle = 0
        idle_since = None
        while True:
            # core reset: beats in flight and weight halves not yet written are lost
            if cycle in resets:
                self.reset_core()
                pending_weights = []
                last_weight_accept = None
                trace.results = [result for result in trace.results if result.cycle <= cycle]
                held_until = cycle + resets[cycle] - 1
            in_reset = cycle <= held_until

            # weight halves due at this edge, swap after the high half
            for beat in list(pending_weights):
                if cycle == beat.accepted + 1:
                    self.write_half(beat.tile, beat.data, high=False)
                elif cycle == beat.accepted + 2:
                    self.write_half(beat.tile, beat.data, high=True)
                    if beat.swap:
                        self.swap(beat.tile)
                    pending_weights.remove(beat)

            # weight port
            weight_ready = last_weight_accept != cycle - 1 and not in_reset
            offered = queues["w"][0] if queues["w"] and queues["w"][0].cycle <= cycle else None
            if offered and weight_ready:
                offered.accepted = cycle
                last_weight_accept = cycle
                pending_weights.append(queues["w"].pop(0))
                self.counters.weight += 1

            # token ports and the collision rule
            beat_a = queues["a"][0] if queues["a"] and queues["a"][0].cycle <= cycle and not in_reset else None
            beat_b = queues["b"][0] if queues["b"] and queues["b"][0].cycle <= cycle and not in_reset else None
            collide = bool(beat_a and beat_b and self.config.collide(beat_a.mask, beat_b.mask))
            accepted = []
            if beat_a:
                beat_a.accepted = cycle
                accepted.append(queues["a"].pop(0))
                self.counters.a += 1
            if beat_b and collide:
                self.counters.conflict += 1
            elif beat_b:
                beat_b.accepted = cycle
                accepted.append(queues["b"].pop(0))
                self.counters.b += 1

            # segment sums
            for segment in self.config.segments():
                if not self.config.live(segment):
                    continue
                for beat in accepted:
                    if (beat.mask >> segment.mask_bit) & 1:
                        trace.results.append(
                            Result(cycle + LATENCY, segment.slot, beat.tag, self.segment_result(segment, beat.data)))
                        break

            busy = any(queues.values()) or pending_weights or in_reset or any(start > cycle for start in resets)
            if busy:
                idle_since = None
            elif idle_since is None:
                idle_since = cycle
            if idle_since is not None and cycle - idle_since >= drain:
                break
            cycle += 1

        self.counters.wrap()
        trace.results.sort(key=lambda result: (result.cycle, result.slot))
        trace.last_cycle = cycle
        return trace
