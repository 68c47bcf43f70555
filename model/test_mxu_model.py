"""Self-tests of the reference model; run with python3 -m unittest discover -s model."""

import tempfile
import unittest
from pathlib import Path

import make_cases
from mxu_model import (ADDR_ACTIVE_DEFINED, ADDR_COUNT_WEIGHT, COLUMNS, LATENCY, Config, Mxu, TokenBeat,
                       UndefinedWeights, WeightBeat, to_unsigned)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def weight_word(function):
    return pack_bytes([function(lane, column) for lane in range(8) for column in range(COLUMNS)])


def token_word(chunks):
    return pack_bytes([value for chunk in chunks for value in chunk])


def load_all(weight_of_tile, config=None):
    config = config or Config()
    beats = []
    for tile in range(16):
        last = config.segment_of_tile(tile).tiles[-1] == tile
        beats.append(WeightBeat(2 * tile, tile, weight_of_tile(tile), swap=last))
    return beats


class HandComputed(unittest.TestCase):

    def test_half_row_sums_and_collision(self):
        # tile 0: w(k, 0) = k + 1, other columns zero; tile 1: every weight -1
        model = Mxu(Config())
        weights = [
            WeightBeat(0, 0, weight_word(lambda lane, column: lane + 1 if column == 0 else 0)),
            WeightBeat(2, 1, weight_word(lambda lane, column: -1), swap=True),
        ]
        chunk_a = [[1, 2, 3, 4, 5, 6, 7, 8], [2] * 8, [0] * 8, [0] * 8]
        chunk_b = [[1] * 8, [1] * 8, [0] * 8, [0] * 8]
        a_beats = [TokenBeat(6, token_word(chunk_a), 0x01, 0x5A)]
        b_beats = [TokenBeat(6, token_word(chunk_b), 0x01, 0x33)]
        trace = model.run(a_beats, b_beats, weights)

        # A: 1+4+9+...+64 = 204 from tile 0 and 8 x 2 x -1 = -16 from tile 1
        # B, held one cycle: 1+2+...+8 = 36 and -8
        self.assertEqual(a_beats[0].accepted, 6)
        self.assertEqual(b_beats[0].accepted, 7)
        self.assertEqual(trace.results[0].cycle, 6 + LATENCY)
        self.assertEqual(trace.results[0].tag, 0x5A)
        self.assertEqual(trace.results[0].sums, (188,) + (-16,) * (COLUMNS - 1))
        self.assertEqual(trace.results[1].cycle, 7 + LATENCY)
        self.assertEqual(trace.results[1].tag, 0x33)
        self.assertEqual(trace.results[1].sums, (28,) + (-8,) * (COLUMNS - 1))
        self.assertEqual(len(trace.results), 2)
        self.assertEqual((model.counters.a, model.counters.b, model.counters.weight, model.counters.conflict),
                         (1, 1, 2, 1))

    def test_whole_row_extreme(self):
        # 4 tiles x 8 lanes x (-128 x -128) = 524288, which fits 21 signed bits
        config = Config(segment=0b0001)
        model = Mxu(config)
        weights = load_all(lambda tile: weight_word(lambda lane, column: -128), config)
        a_beats = [TokenBeat(40, token_word([[-128] * 8] * 4), 0x01, 7)]
        trace = model.run(a_beats, [], weights)
        self.assertEqual([(result.slot, result.sums) for result in trace.results], [(0, (524288,) * COLUMNS)])
        self.assertEqual(to_unsigned(trace.results[0].sums[0], 21), 0x80000)

    def test_spec_example(self):
        model = Mxu(Config())
        weights = load_all(lambda tile: weight_word(lambda lane, column: tile + column))
        ones = token_word([[1] * 8] * 4)
        a_beats = [TokenBeat(40, ones, 0x03, 1), TokenBeat(41, ones, 0x03, 3)]
        b_beats = [TokenBeat(40, ones, 0x0C, 2), TokenBeat(41, ones, 0x06, 4)]
        trace = model.run(a_beats, b_beats, weights)
        self.assertEqual(b_beats[0].accepted, 40)
        self.assertEqual(b_beats[1].accepted, 42)
        # the example reports eight cycles after acceptance
        first = [(result.slot, result.tag) for result in trace.results if result.cycle == 48]
        self.assertEqual(first, [(0, 1), (1, 1), (2, 2), (3, 2)])
        # slot 1 holds tiles 2 and 3: 8 x (2 + j) + 8 x (3 + j)
        self.assertEqual(trace.results[1].sums, tuple(40 + 16 * column for column in range(COLUMNS)))
        self.assertEqual(model.counters.conflict, 1)


class Rules(unittest.TestCase):

    def test_swap_boundary(self):
        model = Mxu(Config())
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1))
        weights.append(WeightBeat(50, 3, weight_word(lambda lane, column: 2), swap=True))
        ones = token_word([[1] * 8] * 4)
        a_beats = [TokenBeat(cycle, ones, 0x02, cycle) for cycle in range(50, 54)]
        trace = model.run(a_beats, [], weights)
        sums = {result.tag: result.sums[0] for result in trace.results}
        # swap accepted at 50: tokens at 51 see the old set, at 52 the new one
        self.assertEqual(sums, {50: 16, 51: 16, 52: 24, 53: 24})

    def test_swap_then_write_same_tile(self):
        model = Mxu(Config())
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1))
        weights.append(WeightBeat(50, 0, weight_word(lambda lane, column: 3), swap=True))
        weights.append(WeightBeat(50, 0, weight_word(lambda lane, column: 5), swap=False))
        ones = token_word([[1] * 8] * 4)
        trace = model.run([TokenBeat(60, ones, 0x01, 9)], [], weights)
        self.assertEqual([beat.accepted for beat in weights[-2:]], [50, 52])
        self.assertEqual(trace.results[0].sums[0], 8 * 3 + 8)

    def test_disabled_tile_and_dead_segment(self):
        # tile 1 off: slot 0 gets tile 0 alone; tiles 2 and 3 off: slot 1 is dead
        config = Config(tile_enable=0xFFFF & ~0b1110)
        model = Mxu(config)
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1), config)
        ones = token_word([[1] * 8] * 4)
        a_beats = [TokenBeat(40, ones, 0x03, 1)]
        b_beats = [TokenBeat(40, ones, 0x02, 2)]
        trace = model.run(a_beats, b_beats, weights)
        self.assertEqual(b_beats[0].accepted, 40)
        self.assertEqual([(result.slot, result.tag, result.sums[0]) for result in trace.results], [(0, 1, 8)])
        self.assertEqual(model.counters.conflict, 0)

    def test_shared_mask_bit(self):
        config = Config(mask_map=0)
        model = Mxu(config)
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1), config)
        ones = token_word([[1] * 8] * 4)
        a_beats = [TokenBeat(40, ones, 0x01, 1)]
        b_beats = [TokenBeat(40, ones, 0x01, 2), TokenBeat(41, ones, 0xFE, 3)]
        trace = model.run(a_beats, b_beats, weights)
        self.assertEqual([result.slot for result in trace.results if result.cycle == 40 + LATENCY], list(range(8)))
        self.assertEqual(b_beats[0].accepted, 41)
        self.assertEqual(b_beats[1].accepted, 42)
        self.assertEqual(model.counters.b, 2)

    def test_whole_row_reports_in_west_slot(self):
        config = Config(segment=0b1000, mask_map=0xFAC688)
        model = Mxu(config)
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1), config)
        ones = token_word([[1] * 8] * 4)
        trace = model.run([TokenBeat(40, ones, 0xC0, 1)], [], weights)
        self.assertEqual([(result.slot, result.sums[0]) for result in trace.results], [(6, 32)])

    def test_undefined_weights_refused(self):
        model = Mxu(Config(), guard=False)
        with self.assertRaises(UndefinedWeights):
            model.run([TokenBeat(0, 0, 0x01, 0)], [], [])


def ones_beats(cycles, mask):
    ones = token_word([[1] * 8] * 4)
    return [TokenBeat(cycle, ones, mask, cycle % 256) for cycle in cycles]


def first_sums(trace):
    return {result.tag: result.sums[0] for result in trace.results}


class Guard(unittest.TestCase):

    def test_tokens_before_any_load(self):
        model = Mxu(Config())
        trace = model.run(ones_beats(range(4), 0xFF), [], [])
        self.assertEqual(len(trace.results), 4 * 8)
        self.assertTrue(all(result.sums == (0,) * COLUMNS for result in trace.results))
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0)

    def test_first_swap_with_partner_unwritten(self):
        # tile 0 alone is written and swapped at 10; tile 1 of its half-row never is
        weights = [WeightBeat(10, 0, weight_word(lambda lane, column: 2), swap=True)]
        trace = Mxu(Config()).run(ones_beats(range(9, 14), 0x01), [], weights)
        self.assertEqual(first_sums(trace), {9: 0, 10: 0, 11: 0, 12: 16, 13: 16})
        with self.assertRaises(UndefinedWeights):
            Mxu(Config(), guard=False).run(ones_beats(range(9, 14), 0x01), [],
                                           [WeightBeat(10, 0, weight_word(lambda lane, column: 2), swap=True)])

    def test_release_1_0_unchanged_once_loaded(self):
        for guard in (False, True):
            model = Mxu(Config(), guard=guard)
            weights = load_all(lambda tile: weight_word(lambda lane, column: tile - 7))
            trace = model.run(ones_beats(range(40, 44), 0xFF), [], weights)
            self.assertEqual(sorted({result.sums[0] for result in trace.results}),
                             [8 * ((2 * slot - 7) + (2 * slot - 6)) for slot in range(8)])

    def test_disabled_tile_with_defined_weights(self):
        config = Config(tile_enable=0xFFFF & ~0b10)
        model = Mxu(config)
        weights = [WeightBeat(0, 1, weight_word(lambda lane, column: 3), swap=True)]
        trace = model.run(ones_beats([10], 0x01), [], weights)
        self.assertEqual(first_sums(trace), {10: 0})
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0b10)
        model.config = Config()
        trace = model.run(ones_beats([0], 0x01), [], [])
        self.assertEqual(first_sums(trace), {0: 24})

    def test_core_reset_clears_guard(self):
        model = Mxu(Config())
        weights = load_all(lambda tile: weight_word(lambda lane, column: 1))
        model.run([], [], weights)
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0xFFFF)
        # the beat at 5 is still in flight at 10, and the weight beat waits for the reset's end
        late = WeightBeat(11, 3, weight_word(lambda lane, column: 1))
        trace = model.run(ones_beats([2, 5, 20], 0x01), [], [late], core_resets=[(10, 5)])
        self.assertEqual(first_sums(trace), {2: 16, 20: 0})
        self.assertEqual(late.accepted, 15)
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0)
        self.assertEqual(model.read_register(ADDR_COUNT_WEIGHT), 1)

    def test_reset_in_mid_beat(self):
        # beat for tile 4 taken at 2, reset at 4 between its halves; tile 5 swaps alone afterwards
        model = Mxu(Config())
        model.run([], [], load_all(lambda tile: weight_word(lambda lane, column: 1)))
        weights = [WeightBeat(2, 4, weight_word(lambda lane, column: 5)),
                   WeightBeat(20, 5, weight_word(lambda lane, column: 7), swap=True)]
        trace = model.run(ones_beats([30], 0x04), [], weights, core_resets=[(4, 5)])
        self.assertEqual(weights[0].accepted, 2)
        self.assertFalse(model.shadow_defined[4])
        self.assertEqual(first_sums(trace), {30: 56})
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 1 << 5)

    def test_swap_takes_shadow_as_before_its_edge(self):
        # tile 1's beat comes right after tile 0's swap beat, so it misses that swap
        weights = [WeightBeat(0, 0, weight_word(lambda lane, column: 1), swap=True),
                   WeightBeat(0, 1, weight_word(lambda lane, column: 1), swap=False)]
        model = Mxu(Config())
        trace = model.run(ones_beats([10], 0x01), [], weights)
        self.assertEqual([beat.accepted for beat in weights], [0, 2])
        self.assertEqual(first_sums(trace), {10: 8})
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0b01)

    def test_register_map_by_release(self):
        self.assertEqual(Mxu(Config(), guard=False).read_register(ADDR_ACTIVE_DEFINED), 0)
        model = Mxu(Config(), guard=True)
        model.run([], [], [WeightBeat(0, 9, 0), WeightBeat(0, 8, 0, swap=True)])
        self.assertEqual(model.read_register(ADDR_ACTIVE_DEFINED), 0x0300)

    def test_replay_case_same_in_both_releases(self):
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "mxu_replay.hex"
        with tempfile.TemporaryDirectory() as folder:
            for guard in (False, True):
                path = Path(folder) / f"replay_{guard}.hex"
                make_cases.write_case(path, 11, guard=guard)
                self.assertEqual(path.read_text(), committed.read_text())


if __name__ == "__main__":
    unittest.main()
