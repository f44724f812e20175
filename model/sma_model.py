#!/usr/bin/env python3
# Bobbin-SMA reference model

import argparse
import sys
from pathlib import Path

LANES = 10
TILES = 16
CHANNELS = 16
POSITIONS = 32
WEIGHTS = 16
PIXELS = 2 * TILES
GROUPS = CHANNELS // 4
META_WORDS = 256

PACKET_WEIGHTS = 0
PACKET_METADATA = 1
PACKET_CONFIG = 2
PACKET_CONTROL = 3

ADDRESS_SHIFT = 0x10
ADDRESS_STEPS_M1 = 0x11
SHIFT_MAX = 47

PIXEL_BITS = 8 * POSITIONS + POSITIONS
BEAT_BITS = 2 * PIXEL_BITS
PACKET_BITS = 130


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def requantize(acc, scale, shift):
    product = signed(acc * scale, 48)
    if shift == 0:
        quotient = product
    elif product < 0:
        quotient = (product + (1 << (shift - 1)) - 1) >> shift
    else:
        quotient = (product + (1 << (shift - 1))) >> shift
    return max(-128, min(127, quotient))


# Field packing

def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def unpack_bytes(word, count):
    return [signed(word >> (8 * position), 8) for position in range(count)]


def pack_indexes(indexes):
    word = 0
    for weight, index in enumerate(indexes):
        word |= (index & 3) << (2 * weight)
    return word


def unpack_indexes(word):
    return [(word >> (2 * weight)) & 3 for weight in range(WEIGHTS)]


def pack_pixel(activations, zeros):
    bitmap = 0
    for position, zero in enumerate(zeros):
        bitmap |= int(bool(zero)) << position
    return pack_bytes(activations) | (bitmap << (8 * POSITIONS))


def unpack_pixel(word):
    activations = unpack_bytes(word, POSITIONS)
    zeros = [(word >> (8 * POSITIONS + position)) & 1 for position in range(POSITIONS)]
    return activations, zeros


def pack_beat(pixel0, pixel1):
    return pack_pixel(*pixel0) | (pack_pixel(*pixel1) << PIXEL_BITS)


def unpack_beat(beat):
    mask = (1 << PIXEL_BITS) - 1
    return unpack_pixel(beat & mask), unpack_pixel((beat >> PIXEL_BITS) & mask)


def pack_result(values):
    return pack_bytes(values)


# Packet builders

def weights_packet(weights):
    return (PACKET_WEIGHTS, pack_bytes(weights))


def metadata_packet(words):
    data = 0
    for slot, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * slot)
    return (PACKET_METADATA, data)


def config_packet(address, value):
    return (PACKET_CONFIG, (address & 0xFF) | ((value & 0xFFFF) << 32))


def control_packet(switch=True):
    return (PACKET_CONTROL, int(switch))


# Engine

class Config:
    def __init__(self):
        self.scales = [1] * CHANNELS
        self.shift = 0
        self.steps_m1 = 15

    def copy(self):
        other = Config()
        other.scales = list(self.scales)
        other.shift = self.shift
        other.steps_m1 = self.steps_m1
        return other

    @property
    def steps(self):
        return self.steps_m1 + 1


class Engine:
    def __init__(self, lanes=LANES):
        if lanes < 1 or lanes > WEIGHTS:
            raise ModelError(f"LANES {lanes} out of range")
        self.lanes = lanes
        self.banks = [[None] * META_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        self.current = 0
        self.write_pointer = 0
        self.shadow = Config()
        self.active = Config()
        self.accumulators = [[0] * CHANNELS for _ in range(PIXELS)]
        self.window = 0
        self.step_pixels = None
        self.beat_position = 0
        self.results = []
        self.stats = {
            "packets": 0, "windows": 0, "blocks": 0, "switches": 0,
            "metadata": 0, "config": 0, "rows": 0, "second_passes": 0,
            "slow_windows": 0, "cycle_estimate": 0, "survivors": [0] * (WEIGHTS + 1),
        }

    def run(self, packets, beats):
        self.beats = beats
        self.beat_position = 0
        for number, (kind, data) in enumerate(packets):
            try:
                self.take(kind, data)
            except ModelError as error:
                raise ModelError(f"packet {number}: {error}") from None
        return self.results

    def take(self, kind, data):
        self.stats["packets"] += 1
        self.stats["cycle_estimate"] += 1
        if kind == PACKET_WEIGHTS:
            self.issue(unpack_bytes(data, WEIGHTS))
        elif kind == PACKET_METADATA:
            self.write_metadata(data)
        elif kind == PACKET_CONFIG:
            self.write_config(data & 0xFF, (data >> 32) & 0xFFFF)
        elif kind == PACKET_CONTROL:
            if data & 1:
                self.switch()
        else:
            raise ModelError(f"packet type {kind}")

    def write_metadata(self, data):
        bank = self.banks[1 - self.current]
        for slot in range(4):
            bank[self.write_pointer] = (data >> (32 * slot)) & 0xFFFFFFFF
            self.write_pointer = (self.write_pointer + 1) % META_WORDS
        self.stats["metadata"] += 1
        self.stats["cycle_estimate"] += 3

    def write_config(self, address, value):
        self.stats["config"] += 1
        if address < CHANNELS:
            self.shadow.scales[address] = value
        elif address == ADDRESS_SHIFT:
            self.shadow.shift = min(value & 0x3F, SHIFT_MAX)
        elif address == ADDRESS_STEPS_M1:
            self.shadow.steps_m1 = value & 0xF

    def switch(self):
        # Reject a switch inside a block because the engine would wait forever
        if self.window != 0:
            raise ModelError("layer switch inside a block")
        self.current = 1 - self.current
        self.write_pointer = 0
        self.active = self.shadow.copy()
        self.stats["switches"] += 1
        self.stats["cycle_estimate"] += 8

    def next_step_pixels(self):
        if self.beat_position + TILES > len(self.beats):
            raise ModelError("activation beats run out")
        pixels = []
        for beat in self.beats[self.beat_position:self.beat_position + TILES]:
            pixels.extend(unpack_beat(beat))
        self.beat_position += TILES
        return pixels

    def issue(self, weights):
        step, channel = divmod(self.window, CHANNELS)
        if channel == 0:
            self.step_pixels = self.next_step_pixels()

        index_word = self.banks[self.current][self.window]
        if index_word is None:
            raise ModelError(f"window {self.window} reads unwritten metadata")
        indexes = unpack_indexes(index_word)
        positions = [4 * (weight // 2) + indexes[weight] for weight in range(WEIGHTS)]
        clear = step == 0

        most_passes = 1
        for pixel, (activations, zeros) in enumerate(self.step_pixels):
            survivors = [weight for weight in range(WEIGHTS) if not zeros[positions[weight]]]
            passes = [survivors[rank:rank + self.lanes] for rank in range(0, len(survivors), self.lanes)]
            if not passes:
                passes = [[]]
            most_passes = max(most_passes, len(passes))
            self.stats["survivors"][len(survivors)] += 1
            self.stats["rows"] += 1
            self.stats["second_passes"] += len(passes) > 1

            # Clear on the first pass only
            for number, pairs in enumerate(passes):
                total = sum(weights[weight] * activations[positions[weight]] for weight in pairs)
                if number == 0 and clear:
                    self.accumulators[pixel][channel] = wrap32(total)
                else:
                    self.accumulators[pixel][channel] = wrap32(self.accumulators[pixel][channel] + total)

        self.stats["windows"] += 1
        self.stats["slow_windows"] += most_passes > 1
        self.stats["cycle_estimate"] += most_passes - 1
        self.window += 1
        if self.window == CHANNELS * self.active.steps:
            self.drain()

    def drain(self):
        for pixel in range(PIXELS):
            for group in range(GROUPS):
                values = []
                for lane in range(4):
                    channel = 4 * group + lane
                    acc = self.accumulators[pixel][channel]
                    values.append(requantize(acc, self.active.scales[channel], self.active.shift))
                self.results.append(pack_result(values))
        self.window = 0
        self.stats["blocks"] += 1
        self.stats["cycle_estimate"] += PIXELS * GROUPS + 40


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(stem):
    packets = [(word >> 128, word & ((1 << 128) - 1)) for word in read_hex(f"{stem}.w.hex")]
    beats = read_hex(f"{stem}.a.hex")
    results = read_hex(f"{stem}.r.hex")
    settings = read_hex(f"{stem}.n.hex")
    return packets, beats, results, settings


def check_case(stem, lanes):
    packets, beats, expected, settings = read_case(stem)
    if settings[:3] != [len(packets), len(beats), len(expected)]:
        raise ModelError(f"{stem}: counts in n.hex do not match the files")
    engine = Engine(lanes)
    results = engine.run(packets, beats)
    if engine.beat_position != len(beats):
        raise ModelError(f"{stem}: {len(beats) - engine.beat_position} beats left over")
    for number, (got, want) in enumerate(zip(results, expected)):
        if got != want:
            raise ModelError(f"{stem}: result {number} is {got:08x}, file has {want:08x}")
    if len(results) != len(expected):
        raise ModelError(f"{stem}: {len(results)} results, file has {len(expected)}")
    return engine.stats


def main():
    parser = argparse.ArgumentParser(description="Check case files against the reference model")
    parser.add_argument("cases", nargs="*", help="case stems, default every case in tests/cases")
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args()

    stems = arguments.cases
    if not stems:
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        stems = sorted(str(path)[:-len(".w.hex")] for path in folder.glob("*.w.hex"))
    if not stems:
        print("no cases found")
        return 1

    failed = 0
    for stem in stems:
        try:
            stats = check_case(stem, arguments.lanes)
        except (ModelError, OSError) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        most = max(count for count, rows in enumerate(stats["survivors"]) if rows)
        print(f"PASS {Path(stem).name}: {stats['windows']} windows, {stats['blocks']} blocks, "
              f"{stats['switches']} switches, at most {most} survivors in a row")
    print(f"{len(stems) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
