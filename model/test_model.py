#!/usr/bin/env python3
# Reference model self-test

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sma_model as model
from sma_model import CHANNELS, POSITIONS, TILES, WEIGHTS


def quiet_pixel():
    return [0] * POSITIONS, [1] * POSITIONS


class RequantizeTest(unittest.TestCase):
    def test_ties_away_from_zero(self):
        cases = [
            (3, 1, 1, 2), (-3, 1, 1, -2), (1, 1, 1, 1), (-1, 1, 1, -1),
            (-5, 1, 2, -1), (-6, 1, 2, -2), (6, 1, 2, 2), (5, 1, 2, 1), (-2, 1, 2, -1),
            (3, 3, 1, 5), (-3, 3, 1, -5), (-4161536, 1, 16, -64), (4194304, 1, 16, 64),
        ]
        for acc, scale, shift, expected in cases:
            with self.subTest(acc=acc, scale=scale, shift=shift):
                self.assertEqual(model.requantize(acc, scale, shift), expected)

    def test_shift_zero_and_saturation(self):
        cases = [
            (100, 1, 0, 100), (127, 1, 0, 127), (128, 1, 0, 127), (-128, 1, 0, -128),
            (-129, 1, 0, -128), (1, 65535, 0, 127), (-1, 65535, 0, -128), (12345, 0, 7, 0),
            (4194304, 2, 16, 127), (-4161536, 3, 16, -128),
        ]
        for acc, scale, shift, expected in cases:
            with self.subTest(acc=acc, scale=scale, shift=shift):
                self.assertEqual(model.requantize(acc, scale, shift), expected)

    def test_shift_47_at_the_accumulator_limits(self):
        # The 48-bit products here are within one of the signed limit
        self.assertEqual(model.requantize(-2 ** 31, 65535, 47), -1)
        self.assertEqual(model.requantize(2 ** 31 - 1, 65535, 47), 1)
        self.assertEqual(model.requantize(-1, 1, 47), 0)
        self.assertEqual(model.requantize(-2 ** 31, 65535, 0), -128)

    def test_wrap(self):
        self.assertEqual(model.wrap32(2 ** 31), -2 ** 31)
        self.assertEqual(model.wrap32(-2 ** 31 - 1), 2 ** 31 - 1)


class WindowTest(unittest.TestCase):
    def setUp(self):
        # Pixel 0 holds 1..8 at positions 4m, pixel 1 drops position 4 and has a zero at 8
        self.pixels = [quiet_pixel() for _ in range(2 * TILES)]
        activations, zeros = quiet_pixel()
        for group in range(8):
            activations[4 * group] = group + 1
            zeros[4 * group] = 0
        self.pixels[0] = (list(activations), list(zeros))
        activations[4] = 99
        zeros[4] = 1
        activations[8] = 0
        self.pixels[1] = (activations, zeros)

    def step_beats(self):
        return [model.pack_beat(self.pixels[2 * tile], self.pixels[2 * tile + 1]) for tile in range(TILES)]

    def run_engine(self, steps, blocks, lanes=model.LANES, shift=0):
        packets = [model.metadata_packet([0] * 4) for _ in range(4 * steps)]
        packets += [model.config_packet(model.ADDRESS_SHIFT, shift)]
        packets += [model.config_packet(model.ADDRESS_STEPS_M1, steps - 1)]
        packets += [model.control_packet()]
        window_rows = [[1] * WEIGHTS, [-1] * WEIGHTS] + [[0] * WEIGHTS] * (CHANNELS - 2)
        packets += [model.weights_packet(row) for row in window_rows] * steps * blocks
        engine = model.Engine(lanes)
        results = engine.run(packets, self.step_beats() * steps * blocks)
        return engine, results

    def byte(self, results, pixel, channel, block=0):
        word = results[block * 128 + 4 * pixel + channel // 4]
        return model.signed(word >> (8 * (channel % 4)), 8)

    def test_two_passes_with_clear(self):
        # Sixteen survivors at index 0 each: pass 1 adds 2*(1+2+3+4), pass 2 adds 2*(5+6+7+8)
        engine, results = self.run_engine(steps=1, blocks=2)
        self.assertEqual(engine.accumulators[0][0], 72)
        self.assertEqual(engine.accumulators[0][1], -72)
        self.assertEqual(self.byte(results, 0, 0, 1), 72)
        self.assertEqual(self.byte(results, 0, 1, 1), -72)
        self.assertEqual(self.byte(results, 2, 0, 1), 0)

    def test_bitmap_alone_drops(self):
        # Position 4 is dropped though it holds 99, and position 8 counts though it holds 0
        engine, results = self.run_engine(steps=1, blocks=1)
        self.assertEqual(engine.accumulators[1][0], 2 * (1 + 0 + 4 + 5 + 6 + 7 + 8))
        self.assertEqual(engine.stats["second_passes"], 2 * CHANNELS)

    def test_survivor_counts(self):
        engine, results = self.run_engine(steps=1, blocks=1)
        survivors = engine.stats["survivors"]
        self.assertEqual(survivors[WEIGHTS], CHANNELS)
        self.assertEqual(survivors[WEIGHTS - 2], CHANNELS)
        self.assertEqual(survivors[0], (2 * TILES - 2) * CHANNELS)
        self.assertEqual(sum(survivors), engine.stats["rows"])

    def test_steps_accumulate(self):
        engine, results = self.run_engine(steps=3, blocks=1)
        self.assertEqual(engine.accumulators[0][0], 3 * 72)
        self.assertEqual(self.byte(results, 0, 0), 127)
        self.assertEqual(self.byte(results, 0, 1), -128)

    def test_lanes_do_not_change_sums(self):
        engine, results = self.run_engine(steps=2, blocks=2, lanes=10, shift=1)
        self.assertEqual(engine.accumulators[0][0], 144)
        self.assertEqual(self.byte(results, 0, 0, 1), 72)
        self.assertEqual(self.byte(results, 1, 1, 1), -62)


class PacketTest(unittest.TestCase):
    def test_config_registers(self):
        engine = model.Engine()
        engine.take(*model.config_packet(model.ADDRESS_SHIFT, 60))
        engine.take(*model.config_packet(model.ADDRESS_STEPS_M1, 2))
        engine.take(*model.config_packet(5, 40000))
        engine.take(*model.config_packet(0x12, 7))
        self.assertEqual(engine.active.shift, 0)
        self.assertEqual(engine.active.steps, 16)
        engine.take(*model.control_packet())
        self.assertEqual(engine.active.shift, 47)
        self.assertEqual(engine.active.steps, 3)
        self.assertEqual(engine.active.scales[5], 40000)

    def test_write_pointer_and_banks(self):
        engine = model.Engine()
        engine.take(*model.metadata_packet([1, 2, 3, 4]))
        engine.take(*model.metadata_packet([5, 6, 7, 8]))
        self.assertEqual(engine.banks[1][:8], [1, 2, 3, 4, 5, 6, 7, 8])
        engine.take(*model.control_packet(False))
        engine.take(*model.control_packet())
        engine.take(*model.metadata_packet([9, 10, 11, 12]))
        self.assertEqual(engine.current, 1)
        self.assertEqual(engine.banks[0][:4], [9, 10, 11, 12])
        self.assertEqual(engine.write_pointer, 4)

    def test_drain_order(self):
        engine = model.Engine()
        engine.accumulators = [[pixel + channel for channel in range(CHANNELS)] for pixel in range(2 * TILES)]
        engine.drain()
        self.assertEqual(engine.results[0], 0x03020100)
        self.assertEqual(engine.results[4 * 5 + 2], 0x100F0E0D)

    def test_switch_inside_block_is_refused(self):
        engine = model.Engine()
        engine.banks[0] = [0] * model.META_WORDS
        engine.beats = [0] * TILES
        engine.take(*model.weights_packet([0] * WEIGHTS))
        with self.assertRaises(model.ModelError):
            engine.take(*model.control_packet())

    def test_unwritten_metadata_is_refused(self):
        engine = model.Engine()
        with self.assertRaises(model.ModelError):
            engine.run([model.weights_packet([0] * WEIGHTS)], [0] * TILES)


if __name__ == "__main__":
    unittest.main(verbosity=2)
