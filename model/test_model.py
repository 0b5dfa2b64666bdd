#!/usr/bin/env python3
# =============================================================================
# test_model.py  Checks of the reference model and its cases
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import smc_model as model  # noqa: E402

TOP = model.COUNTER_MAX


def full_spread(high, low=0):
    return [low, high] + [low] * 14


class NullDither:
    def step(self):
        return 0


# -----------------------------------------------------------------------------
# Drop range and bound
# -----------------------------------------------------------------------------

class BoundTest(unittest.TestCase):
    def test_review_arithmetic(self):
        self.assertEqual(((1 << 32) - 1 + (1 << 22) - 1) >> 22, 1024)
        self.assertEqual(((1 << 32) - 1 + (1 << 21) - 1) >> 21, 2048)
        self.assertEqual(((1 << 32) - 1) >> 20, 4095)

    def test_bound_22_never_clamps(self):
        tile, clamped = model.encode_tile(full_spread(TOP), 22, model.dither_generator(0))
        self.assertFalse(clamped)
        self.assertEqual((tile.mode, tile.drop), (3, 22))
        values = model.decode_tile(tile)
        self.assertLess(abs(values[1] - TOP), 1 << 22)

        tile, clamped = model.encode_tile(full_spread(0, TOP), 22, model.dither_generator(0))
        self.assertFalse(clamped)

    def test_bound_21_clamps_full_spread(self):
        tile, clamped = model.encode_tile(full_spread(TOP), 21, NullDither())
        self.assertTrue(clamped)
        self.assertEqual(tile.drop, 21)
        self.assertEqual(tile.residuals[0], 2047)
        self.assertEqual(model.decode_tile(tile)[1], 2047 << 21)

    def test_half_spread_needs_drop_21(self):
        values = full_spread(1 << 31)
        self.assertEqual(model.choose_drop(1 << 31, 0), 21)
        self.assertTrue(model.encode_tile(values, 20, NullDither())[1])
        self.assertFalse(model.encode_tile(values, 21, NullDither())[1])
        tile, _ = model.encode_tile(values, 20, NullDither())
        self.assertEqual(model.decode_tile(tile)[1], 2047 << 20)

    def test_falling_full_spread_fits_drop_21(self):
        self.assertEqual(model.choose_drop(0, -TOP), 21)

    def test_random_spreads_never_clamp_at_22(self):
        rng = random.Random(10)
        dither = model.dither_generator(1)
        for _ in range(2000):
            values = [rng.choice([0, TOP, rng.getrandbits(32)]) for _ in range(16)]
            self.assertFalse(model.encode_tile(values, 22, dither)[1])

    def test_bound_register_held_at_22(self):
        registers = model.Registers()
        self.assertEqual(registers.bound, 22)
        registers.write(model.REG_BOUND, 31)
        self.assertEqual(registers.bound, 22)
        registers.write(model.REG_OUT_SHIFT, 20)
        self.assertEqual(registers.out_shift, 16)


# -----------------------------------------------------------------------------
# Tile format
# -----------------------------------------------------------------------------

class TileFormatTest(unittest.TestCase):
    def test_lengths(self):
        self.assertEqual([model.tile_length(mode) for mode in range(4)], [39, 99, 159, 219])

    def test_field_positions(self):
        residuals = [(-1) ** k * k for k in range(1, 16)]
        tile = model.Tile(2, 5, 0x89ABCDEF, residuals)
        bits = tile.bits()
        self.assertEqual(bits & 3, 2)
        self.assertEqual((bits >> 2) & 0x1F, 5)
        self.assertEqual((bits >> 7) & 0xFFFFFFFF, 0x89ABCDEF)
        for k in range(1, 16):
            raw = (bits >> (39 + (k - 1) * 8)) & 0xFF
            self.assertEqual(model.to_signed(raw, 8), residuals[k - 1])
        self.assertEqual(bits >> 159, 0)

    def test_unpack_at_every_offset(self):
        rng = random.Random(11)
        for offset in range(32):
            for mode in range(4):
                tile = gen_cases.random_tile(rng, mode, rng.randint(0, 22))
                position = 64 + offset
                bits = (rng.getrandbits(position) | (tile.bits() << position)
                        | (rng.getrandbits(64) << (position + tile.length)))
                self.assertEqual(model.read_tile(bits, position), tile)

    def test_map_words_and_beats(self):
        tiles = [model.Tile(0, 0, 0x11111111), model.Tile(1, 0, 0x22222222, [1] * 15)]
        beats = model.pack_map(tiles)
        self.assertEqual(len(beats), (39 + 99 + 63) // 64)
        bits = model.map_bits(beats)
        self.assertEqual(bits, tiles[0].bits() | (tiles[1].bits() << 39))
        words = [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(2 * len(beats))]
        for index, beat in enumerate(beats):
            self.assertEqual(beat, words[2 * index] | (words[2 * index + 1] << 32))
        self.assertEqual(bits >> 138, 0)

    def test_map_entry_flags(self):
        maps = [[1], [2, 3, 4]]
        entries = model.map_entries(maps)
        self.assertEqual([entry >> 64 for entry in entries], [3, 2, 0, 1])
        self.assertEqual(model.maps_from_entries(entries), maps)


# -----------------------------------------------------------------------------
# Encoding and decoding
# -----------------------------------------------------------------------------

class CodecTest(unittest.TestCase):
    def test_round_trip_within_drop(self):
        rng = random.Random(12)
        dither = model.dither_generator(2)
        seen = set()
        for trial in range(4000):
            spread = 1 << rng.randint(0, 32)
            base = rng.getrandbits(32)
            values = [max(0, min(TOP, base + rng.randint(-spread, spread)))
                      for _ in range(16)]
            if trial % 7 == 0:
                values = [base] * 16
            tile, clamped = model.encode_tile(values, 22, dither)
            self.assertFalse(clamped)
            seen.add(tile.mode)
            decoded = model.decode_tile(tile)
            self.assertEqual(decoded[0], values[0])
            for got, wanted in zip(decoded, values):
                self.assertLess(abs(got - wanted), 1 << tile.drop)
            if tile.drop == 0:
                self.assertEqual(decoded, values)
        self.assertEqual(seen, {0, 1, 2, 3})

    def test_smallest_mode(self):
        dither = NullDither()
        self.assertEqual(model.encode_tile([5] * 16, 22, dither)[0].mode, 0)
        self.assertEqual(model.encode_tile([100, 92] + [107] * 14, 22, dither)[0].mode, 1)
        self.assertEqual(model.encode_tile([100, 91] + [100] * 14, 22, dither)[0].mode, 2)
        self.assertEqual(model.encode_tile([200, 72] + [327] * 14, 22, dither)[0].mode, 2)
        self.assertEqual(model.encode_tile([200, 71] + [200] * 14, 22, dither)[0].mode, 3)
        tile, _ = model.encode_tile([0, 2047] + [2048] * 14, 22, dither)
        self.assertEqual(tile.drop, 1)

    def test_dither_steps(self):
        dither = model.dither_generator(0)
        model.encode_tile([7] * 16, 22, dither)
        self.assertEqual(dither.state, model.dither_generator(0).state)
        model.encode_tile([7, 8] + [7] * 14, 22, dither)
        reference = model.dither_generator(0)
        for _ in range(15):
            reference.step()
        self.assertEqual(dither.state, reference.state)

    def test_decode_clamps(self):
        low = model.Tile(3, 22, 5, [-1] + [0] * 14)
        high = model.Tile(1, 22, TOP - 5, [1] + [0] * 14)
        self.assertEqual(model.decode_tile(low)[1], 0)
        self.assertEqual(model.decode_tile(high)[1], TOP)
        self.assertEqual(model.decode_tile(model.Tile(0, 22, 9)), [9] * 16)
        with self.assertRaises(ValueError):
            model.decode_tile(model.Tile(0, 23, 9))


# -----------------------------------------------------------------------------
# Weighting and saturation
# -----------------------------------------------------------------------------

def segments_with(index, segment):
    segments = [model.Segment(1023, 0, 0, False, 0, True) for _ in range(8)]
    segments[0] = model.Segment(0, 0, 0, False, 0, True)
    segments[index] = segment
    return segments


class WeightingTest(unittest.TestCase):
    def test_falling_segment_clamped_at_zero(self):
        falling = model.Segment(768, 0, 0, False, 2, True)
        segments = segments_with(5, falling)
        self.assertEqual(model.increment(768, segments), 0)
        self.assertEqual(model.increment(923, segments), 0)
        raw = 0 + (155 << 0) - (155 << 2)
        self.assertEqual(raw, -465)
        added = model.stress_added(model.increment(923, segments), 0)
        self.assertEqual(model.update_counter(0, added), 0)

        sloped = model.Segment(768, 0x0180, 0, False, 3, True)
        segments = segments_with(5, sloped)
        self.assertEqual(model.increment(768 + 54, segments), 384 - 7 * 54)
        self.assertEqual(model.increment(768 + 55, segments), 0)

    def test_segment_choice(self):
        segments = [model.Segment(100 * index, index << 8, 0, False, 0, True)
                    for index in range(8)]
        segments[0].start = 500
        self.assertEqual(model.increment(0, segments), 0)
        self.assertEqual(model.increment(99, segments), 0)
        self.assertEqual(model.increment(100, segments), 1 << 8)
        self.assertEqual(model.increment(1023, segments), 7 << 8)
        segments[3].start = 900
        self.assertEqual(model.increment(450, segments), 4 << 8)

    def test_shift_and_add(self):
        rising = model.Segment(0, 0x0123, 4, False, 1, True)
        self.assertEqual(model.increment(10, segments_with(0, rising)), 0x123 + 160 - 20)

    def test_fraction_against_generator(self):
        self.assertEqual(model.stress_added(0x180, 0x7F), 2)
        self.assertEqual(model.stress_added(0x180, 0x80), 1)
        self.assertEqual(model.stress_added(0x100, 0), 1)
        self.assertEqual(model.stress_added(0xFF, 0xFE), 1)

    def test_reset_table_adds_no_stress(self):
        table = model.Registers().table
        self.assertEqual(table[0::2], [0] * 24)
        self.assertEqual(table[1::2], [0x1000] * 24)
        for color in range(3):
            segments = model.color_segments(table, color)
            for segment in segments:
                self.assertEqual((segment.a, segment.a_negative, segment.b, segment.b_negative),
                                 (0, False, 0, True))
            for code in range(1024):
                self.assertEqual(model.increment(code, segments), 0)
                self.assertEqual(model.stress_added(model.increment(code, segments), 0), 0)

    def test_table_words(self):
        segment = model.Segment(0x2A5, 0xBEEF, 9, True, 3, False)
        self.assertEqual(model.segment_from_words(*model.segment_words(segment)), segment)
        self.assertEqual(model.segment_words(segment), (0xBEEF02A5, 0x0319))

    def test_counter_saturation(self):
        self.assertEqual(model.update_counter(TOP, 5), TOP)
        self.assertEqual(model.update_counter(TOP - 3, 5), TOP)
        self.assertEqual(model.update_counter(TOP - 5, 5), TOP)
        self.assertEqual(model.update_counter(TOP - 6, 5), TOP - 1)

    def test_comp_value(self):
        self.assertEqual(model.comp_value(TOP, 0), 0xFFFF)
        self.assertEqual(model.comp_value(TOP, 16), 0xFFFF)
        self.assertEqual(model.comp_value(0x12345, 4), 0x1234)
        beats = model.comp_beats(list(range(16)), 0)
        self.assertEqual(beats[1], 4 | (5 << 16) | (6 << 32) | (7 << 48))


# -----------------------------------------------------------------------------
# Generators
# -----------------------------------------------------------------------------

def step_matrix(mask, width):
    """Images of the unit states under one step, as the columns of a matrix."""
    columns = []
    for bit in range(width):
        generator = model.Generator(mask, 1 << bit)
        generator.step()
        columns.append(generator.state)
    return columns


def apply(columns, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= columns[bit]
        state >>= 1
        bit += 1
    return result


def matrix_power(columns, exponent):
    width = len(columns)
    result = [1 << bit for bit in range(width)]
    square = list(columns)
    while exponent:
        if exponent & 1:
            result = [apply(square, column) for column in result]
        square = [apply(square, column) for column in square]
        exponent >>= 1
    return result


class GeneratorTest(unittest.TestCase):
    def test_stress_period(self):
        for lane in range(6):
            generator = model.stress_generator(lane)
            seed = generator.state
            period = 0
            while True:
                generator.step()
                period += 1
                if generator.state == seed or period > 70000:
                    break
            self.assertEqual(period, 65535)

    def test_dither_period(self):
        order = (1 << 32) - 1
        identity = [1 << bit for bit in range(32)]
        columns = step_matrix(model.DITHER_MASK, 32)
        self.assertEqual(matrix_power(columns, order), identity)
        for prime in (3, 5, 17, 257, 65537):
            self.assertNotEqual(matrix_power(columns, order // prime), identity)

    def test_value_before_step(self):
        generator = model.stress_generator(2)
        self.assertEqual(generator.step(), 0xACE1 ^ 0x0200)
        self.assertEqual(generator.state, (0xAEE1 >> 1) ^ 0xB400)
        self.assertEqual(model.dither_generator(3).state, 0x9E3779BA)


# -----------------------------------------------------------------------------
# Configuration and frames
# -----------------------------------------------------------------------------

def pair(codes=(0, 0, 0), sof=False):
    data = model.pixel_pair_data(codes, codes)
    return model.stimulus_entry(valid=1, sof=int(sof), data=data)


def words(values):
    return [model.stimulus_entry(valid=1, cfg=1, data=value) for value in values]


def packet(address, data):
    return words(model.packet_words(address, data))


def frame(spans=1, lines=1, codes=(0, 0, 0)):
    return [pair(codes, sof=index == 0) for index in range(8 * spans * lines)]


def flat_map(spans=1, lines=1, base=1000):
    return model.pack_map([model.Tile(0, 0, base)] * (3 * spans * lines))


GEOMETRY_1X1 = packet(model.REG_GEOMETRY, [model.geometry_word(1, 1)])

RISING_TABLE = []
for _address in range(0, model.TABLE_WORDS, 16):
    RISING_TABLE += packet(_address, gen_cases.rising_table()[_address:_address + 16])


class FrameTest(unittest.TestCase):
    def test_packet_commits_at_next_frame_start(self):
        stimulus = GEOMETRY_1X1 + frame() + packet(model.REG_OUT_SHIFT, [4]) + frame()
        result = model.run(stimulus, [flat_map(), flat_map()])
        self.assertEqual(result.comp[0][1] & 0xFFFF, 1000)
        self.assertEqual(result.comp[12][1] & 0xFFFF, 1000 >> 4)
        self.assertEqual([sof for sof, _ in result.comp].count(1), 2)
        self.assertEqual(result.flags, 0)

    def test_rejected_packets_change_nothing(self):
        bad_sum = model.packet_words(model.REG_OUT_SHIFT, [4])
        bad_sum[-1] ^= 1
        cases = [
            words(bad_sum),
            words([model.header_word(0x35, 2), 0, 0, 0]),
            words([model.header_word(0x32, 0), 0]),
            words([0xC5010132, 4, (-(0xC5010132 + 4)) & 0xFFFFFFFF]),
        ]
        for rejected in cases:
            stimulus = GEOMETRY_1X1 + rejected + frame()
            result = model.run(stimulus, [flat_map()])
            self.assertEqual(result.flags, model.FLAG_PACKET_REJECTED)
            self.assertEqual(result.comp[0][1] & 0xFFFF, 1000)

    def test_packet_inside_frame_rejected(self):
        inside = frame()
        inside[3:3] = packet(model.REG_OUT_SHIFT, [4])
        cut = frame()
        cut[5:5] = packet(model.REG_OUT_SHIFT, [4])[:2]
        for first in (inside, cut):
            stimulus = GEOMETRY_1X1 + first + frame()
            result = model.run(stimulus, [flat_map(), flat_map()])
            self.assertEqual(result.flags, model.FLAG_PACKET_REJECTED)
            self.assertEqual(result.comp[12][1] & 0xFFFF, 1000)

    def test_packet_after_early_end_rejected(self):
        geometry = packet(model.REG_GEOMETRY, [model.geometry_word(1, 2)])
        late = packet(model.REG_OUT_SHIFT, [4])
        stimulus = geometry + frame(1, 2)[:11] + late + frame(1, 2)
        result = model.run(stimulus, [flat_map(1, 2), flat_map(1, 2)])
        self.assertEqual(result.flags, model.FLAG_ENDED_EARLY | model.FLAG_PACKET_REJECTED)
        self.assertEqual(result.comp[24][1] & 0xFFFF, 1000)

        stimulus = geometry + frame(1, 2) + late + frame(1, 2)
        result = model.run(stimulus, [flat_map(1, 2), flat_map(1, 2)])
        self.assertEqual(result.flags, 0)
        self.assertEqual(result.comp[24][1] & 0xFFFF, 1000 >> 4)

    def test_packet_while_skipped_accepted(self):
        stimulus = frame()[:3] + GEOMETRY_1X1 + frame()[3:] + frame()
        result = model.run(stimulus, [flat_map()])
        self.assertEqual((result.flags, result.skipped), (model.FLAG_FRAME_SKIPPED, 1))
        self.assertEqual(len(result.comp), 12)

    def test_malformed_header_skips_to_next_pair(self):
        skipped = words([0xC4010032]) + packet(model.REG_OUT_SHIFT, [4])
        stimulus = GEOMETRY_1X1 + skipped + frame()
        result = model.run(stimulus, [flat_map()])
        self.assertEqual(result.comp[0][1] & 0xFFFF, 1000)

    def test_skipped_frame_reads_no_map(self):
        stimulus = frame() + GEOMETRY_1X1 + frame()
        result = model.run(stimulus, [flat_map()])
        self.assertEqual(result.flags, model.FLAG_FRAME_SKIPPED)
        self.assertEqual(result.skipped, 1)
        self.assertEqual(len(result.comp), 12)

    def test_map_clear_next_frame_only(self):
        stimulus = (GEOMETRY_1X1 + frame() + packet(model.REG_MAP_CLEAR, [1]) + frame()
                    + frame())
        result = model.run(stimulus, [flat_map(), [5] * 9, flat_map()])
        values = [data & 0xFFFF for _, data in result.comp[::4]]
        self.assertEqual(values, [1000] * 3 + [0] * 3 + [1000] * 3)
        self.assertEqual(result.flags, 0)

    def test_geometry_change_clears_map(self):
        same = packet(model.REG_GEOMETRY, [model.geometry_word(1, 1)])
        wider = packet(model.REG_GEOMETRY, [model.geometry_word(2, 1)])
        stimulus = GEOMETRY_1X1 + frame() + same + frame() + wider + frame(2)
        result = model.run(stimulus, [flat_map(), flat_map(), flat_map()])
        values = [data & 0xFFFF for _, data in result.comp[::4]]
        self.assertEqual(values, [1000] * 6 + [0] * 6)
        self.assertEqual(result.flags, 0)

    def test_frame_end_and_overlong(self):
        short = frame(1, 2)[:11]
        stimulus = (packet(model.REG_GEOMETRY, [model.geometry_word(1, 2)]) + short
                    + frame(1, 2) + [pair()])
        result = model.run(stimulus, [flat_map(1, 2), flat_map(1, 2)])
        self.assertEqual(result.flags, model.FLAG_ENDED_EARLY | model.FLAG_OVERLONG)
        self.assertTrue(result.frames[0].ended_early)

    def test_blank_pixels_add_nothing(self):
        bright = (1023, 1023, 1023)
        short = frame(1, 2, bright)[:8]
        stimulus = (RISING_TABLE + packet(model.REG_GEOMETRY, [model.geometry_word(1, 2)])
                    + short + frame(1, 2, bright))
        result = model.run(stimulus, [flat_map(1, 2, 0), flat_map(1, 2, 0)])
        beats = result.writes[:result.frames[0].written_beats]
        bits = model.map_bits([data for _, _, _, data in beats])
        position = 0
        for index in range(6):
            tile = model.read_tile(bits, position)
            position += tile.length
            if index >= 3:
                self.assertEqual(tile, model.Tile(0, 0, 0))
            else:
                self.assertGreater(tile.base, 0)

    def test_map_errors(self):
        good = model.pack_map([model.Tile(3, 4, 77, [1] * 15)] * 3)
        drop = model.pack_map([model.Tile(1, 0, 5, [1] * 15), model.Tile(0, 23, 9),
                               model.Tile(0, 0, 9)])
        cases = [("short", good[:-1], 2), ("long", good + [0], -1), ("drop", drop, 1)]
        for kind, read_map, error_tile in cases:
            result = model.run(GEOMETRY_1X1 + frame(), [read_map])
            record = result.frames[0]
            self.assertEqual((record.map_error, record.error_tile), (kind, error_tile))
            self.assertEqual(result.flags, model.FLAG_MAP_ERROR)
            aborts = [abort for _, abort, _, _ in result.writes]
            self.assertEqual(aborts, [0] * (len(aborts) - 1) + [1])
            first = error_tile if error_tile >= 0 else 3
            for index in range(3):
                value = result.comp[4 * index][1] & 0xFFFF
                self.assertEqual(value == 0, index >= first)

    def test_status_clear_and_irq(self):
        bad = words([model.header_word(0x40, 1)])
        stimulus = (GEOMETRY_1X1 + packet(model.REG_MASK, [0x01]) + bad + frame()
                    + packet(model.REG_STATUS_CLEAR, [0x01]) + frame())
        result = model.run(stimulus, [flat_map(), flat_map()])
        self.assertEqual((result.flags, result.irq), (0, 0))
        result = model.run(stimulus[:-8], [flat_map()])
        self.assertEqual((result.flags, result.irq), (1, 1))

    def test_sof_with_cfg_is_a_frame_start(self):
        stimulus = GEOMETRY_1X1 + frame()
        stimulus[len(GEOMETRY_1X1)] |= 1 << 61
        result = model.run(stimulus, [flat_map()])
        self.assertEqual((len(result.comp), result.flags), (12, 0))

    def test_skipped_frame_keeps_map_clear(self):
        stimulus = (packet(model.REG_MAP_CLEAR, [1]) + frame() + GEOMETRY_1X1 + frame()
                    + frame())
        result = model.run(stimulus, [flat_map(), flat_map()])
        self.assertEqual([record.map_clear for record in result.frames], [True, False])

    def test_reset_table_frame_keeps_counters(self):
        bright = (1023, 1023, 1023)
        read_map = model.pack_map([model.Tile(1, 0, 5000, [k - 8 for k in range(15)])] * 3)
        result = model.run(GEOMETRY_1X1 + frame(1, 1, bright), [read_map])
        self.assertEqual([data for _, _, _, data in result.writes], read_map)
        self.assertEqual(result.flags, 0)

        result = model.run(RISING_TABLE + GEOMETRY_1X1 + frame(1, 1, bright), [read_map])
        self.assertNotEqual([data for _, _, _, data in result.writes], read_map)

    def test_first_inside_map_ignored(self):
        maps = [[1, 2, 3], [4]]
        entries = model.map_entries(maps)
        entries[1] |= 1 << 65
        entries[2] |= 1 << 65
        self.assertEqual(model.maps_from_entries(entries), maps)
        with self.assertRaises(ValueError):
            model.maps_from_entries([entries[0] & ~(1 << 65)])

    def test_open_frame_at_end_is_an_error(self):
        with self.assertRaises(ValueError):
            model.run(GEOMETRY_1X1 + frame()[:7], [flat_map()])


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

class CasesTest(unittest.TestCase):
    def test_cases_match_generator(self):
        self.assertEqual(gen_cases.check(gen_cases.CASES_DIR), [])

    def test_cases_replay_from_files(self):
        for name in gen_cases.CASES:
            path = os.path.join(gen_cases.CASES_DIR, name)
            with self.subTest(case=name):
                def read(file_name):
                    return gen_cases.read_hex(os.path.join(path, file_name))
                with open(os.path.join(path, "stimulus.hex")) as handle:
                    self.assertTrue(handle.readline().startswith("// Generated by"))
                maps = model.maps_from_entries(read("map_in.hex"))
                result = model.run(read("stimulus.hex"), maps)
                self.assertEqual(model.comp_entries(result), read("comp_out.hex"))
                self.assertEqual(model.write_entries(result), read("map_out.hex"))
                self.assertEqual([result.flags, result.irq], read("flags.hex"))

    def test_basic_covers_modes_and_offsets(self):
        _, result, _ = gen_cases.run_case(gen_cases.case_basic)
        starts = set()
        drops = set()
        for record in result.frames:
            starts.update(zip(record.read_modes, record.read_offsets))
            drops.update(zip(record.read_modes, record.read_drops))
        for mode in range(4):
            self.assertIn((mode, 0), starts)
            self.assertIn((mode, 31), starts)
            self.assertIn((mode, 0), drops)
            self.assertIn((mode, 22), drops)

    def test_map_errors_reset_table_frame(self):
        _, result, _ = gen_cases.run_case(gen_cases.case_map_errors)
        first = result.frames[0]
        self.assertTrue(first.map_clear)
        self.assertEqual(first.written_modes, [0] * 6)
        beats = [data for _, _, _, data in result.writes[:first.written_beats]]
        self.assertEqual(beats, [0] * 4)

    def test_clamp_case_counts(self):
        _, result, _ = gen_cases.run_case(gen_cases.case_clamp)
        self.assertEqual([record.bound for record in result.frames], [20, 21, 22])
        self.assertEqual([record.clamped_tiles for record in result.frames], [4, 1, 0])
        first = result.frames[0].written_beats
        bits = model.map_bits([data for _, _, _, data in result.writes[:first]])
        position = 0
        tiles = []
        for _ in range(6):
            tiles.append(model.read_tile(bits, position))
            position += tiles[-1].length
        self.assertEqual(tiles[2], model.Tile(0, 0, TOP))
        self.assertEqual(tiles[0].residuals[0], 2047)
        self.assertEqual(model.decode_tile(tiles[0])[1], 2047 << 20)


if __name__ == "__main__":
    unittest.main()
