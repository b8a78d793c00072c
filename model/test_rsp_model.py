#!/usr/bin/env python3
# Reference model self-check

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases
import rsp_model as model

VECTORS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "slots.hex"

# Seven chips 16 apart, so no sidelobe of the code falls inside a window that holds the peak
SPARSE_CODE = [1 if k % 16 == 0 and k <= 96 else 0 for k in range(model.ROWS)]


def report(text):
    print(f"  {text}", flush=True)


def planted_groups(code, delay, sample, symbols):
    wave = [(0, 0)] * model.SYMBOL_SAMPLES
    for k, chip in enumerate(code):
        if chip:
            wave[(delay + 4 * k) % model.SYMBOL_SAMPLES] = (chip * sample[0], chip * sample[1])
    return [[wave[(4 * g + p) % model.SYMBOL_SAMPLES] for p in range(4)] for g in range(model.ROWS * symbols)]


def window_of(magnitudes):
    return [(32 * value, 0) for value in magnitudes]


class PlantedPaths(unittest.TestCase):

    # With 64 symbols of (20, -10) on seven chips the peak tap is (8960, -4480), so mag[P] = 350,
    # noise = 350 >> 6 = 5, thr = 5 * 24 >> 3 = 15, and the crossing lies
    # floor(128 * 15 / 350) = 5 past the tap before the peak.
    def test_single_path_timestamps(self):
        print("\nplanted single paths", flush=True)
        plants = [
            (0, 5, 0, 3),
            (250, 290, 7, -20),
            (480, 500, 15, -10),
            (507, 10, 3, 12),
            (500, 40, 12, 0),
            (300, 360, 9, 40),
            (500, 0, 5, 0),
        ]
        for offset, delay, symbol, error in plants:
            position = (128 * (delay - 1) + 5) % model.POSITION_MODULUS
            estimate = (position >> 9) + 127 * symbol + error
            groups = planted_groups(SPARSE_CODE, delay, (20, -10), 64)
            slot = model.process_slot(groups, SPARSE_CODE, 64, offset, estimate, 24, 7)

            self.assertEqual(slot.search.peak, (delay - offset) % model.SYMBOL_SAMPLES)
            self.assertEqual(slot.search.magnitudes[slot.search.peak], 350)
            self.assertEqual(slot.search.noise, 5)
            self.assertEqual(slot.search.threshold, 15)
            self.assertEqual(slot.status, model.STATUS_FOUND)
            self.assertEqual(slot.position, position)
            self.assertEqual(slot.symbol, symbol)
            self.assertEqual(slot.relative_timestamp, 65024 * symbol + position)
            self.assertEqual(slot.power, 2)
            self.assertEqual(slot.quality, 12)
            report(f"w0 {offset:3d}, delay {delay:3d}: status 0, A {slot.position:5d}, m {slot.symbol:2d}, "
                   f"relative timestamp {slot.relative_timestamp}")

    def test_path_at_first_tap(self):
        print("\nplanted path at tap 0", flush=True)
        for offset in (200, 507):
            groups = planted_groups(SPARSE_CODE, offset, (20, -10), 64)
            slot = model.process_slot(groups, SPARSE_CODE, 64, offset, 300, 24, 7)
            self.assertEqual(slot.search.peak, 0)
            self.assertEqual(slot.status, model.STATUS_EDGE_AT_START)
            self.assertEqual(slot.position, 128 * offset)
            report(f"w0 {offset}: status 1, A {slot.position}")

    def test_timestamp_wrap(self):
        print("\ntimestamp past the tag and timestamp wrap", flush=True)
        start_tag = model.full_tag(0x1FFFF0, 5)
        self.assertEqual(start_tag, 0x7FFFFFF0)
        self.assertEqual(model.full_tag(0x1FFFF0, 0x200005), 0x1FFFF0)
        self.assertEqual(model.timestamp(start_tag, 15, 65023), 1032191)
        report(f"T_S {start_tag:#x}, timestamp {model.timestamp(start_tag, 15, 65023)}")


class Search(unittest.TestCase):

    def test_below_threshold(self):
        print("\nstatus 2", flush=True)
        magnitudes = [100] * 64
        magnitudes[40] = 110
        found = model.search(window_of(magnitudes), 9)
        self.assertEqual((found.noise, found.threshold), (100, 112))
        self.assertEqual((found.status, found.peak, found.arrival), (model.STATUS_BELOW_THRESHOLD, 40, 5120))
        report(f"thr {found.threshold}, peak {found.peak}, a {found.arrival}")

    def test_every_tap_above_threshold(self):
        print("\nstatus 1 with the peak past tap 0", flush=True)
        magnitudes = [0] * 64
        magnitudes[0:3] = [200, 210, 400]
        found = model.search(window_of(magnitudes), 24)
        self.assertEqual((found.noise, found.threshold), (12, 36))
        self.assertEqual((found.status, found.peak, found.arrival), (model.STATUS_EDGE_AT_START, 2, 0))
        report(f"peak {found.peak}, a {found.arrival}")

    def test_peak_tie(self):
        print("\ntie at the peak", flush=True)
        magnitudes = [10] * 64
        magnitudes[30] = 200
        magnitudes[45] = 200
        found = model.search(window_of(magnitudes), 24)
        self.assertEqual((found.noise, found.threshold), (15, 45))
        self.assertEqual((found.peak, found.edge, found.arrival), (30, 29, 3735))
        report(f"peak {found.peak}, edge {found.edge}, a {found.arrival}")

    # Noise is (62 * 4 + 40 + 250) >> 6 = 8, so thr equals THRESHOLD
    def test_crossing_at_threshold(self):
        print("\ncrossing exactly at the threshold", flush=True)
        magnitudes = [4] * 64
        magnitudes[21] = 40
        magnitudes[22] = 250
        for threshold, edge, arrival in ((40, 20, 2688), (41, 21, 2688), (48, 21, 2692)):
            found = model.search(window_of(magnitudes), threshold)
            self.assertEqual(found.threshold, threshold)
            self.assertEqual((found.status, found.edge, found.arrival), (model.STATUS_FOUND, edge, arrival))
            report(f"thr {threshold}: edge {found.edge}, a {found.arrival}")

    def test_threshold_clamp(self):
        print("\nthreshold clamp", flush=True)
        found = model.search([(4194303, 0)] * 64, 255)
        self.assertEqual(found.noise, 131071)
        self.assertEqual(found.threshold, model.MAGNITUDE_MAX)
        self.assertEqual(found.status, model.STATUS_BELOW_THRESHOLD)
        report(f"noise {found.noise}, thr {found.threshold}")

    def test_magnitude(self):
        print("\nmagnitude", flush=True)
        self.assertEqual(model.magnitude(8960, -4480), 350)
        self.assertEqual(model.magnitude(-4161536, -4161536), 195072)
        self.assertEqual(model.magnitude(-33, 0), 1)
        self.assertEqual(model.magnitude(31, 31), 1)
        report("done")


class Floor(unittest.TestCase):

    # A quiet window whose spike at tap 24 leads the path at thr = 36
    def test_floor_moves_edge(self):
        print("\nFLOOR moves the leading edge", flush=True)
        magnitudes = [3] * 64
        magnitudes[24:28] = [50, 45, 120, 400]
        for floor, threshold, edge, arrival in ((0, 36, 23, 3033), (2, 36, 23, 3033), (3, 48, 25, 3205),
                                                (4, 64, 25, 3232), (25, 400, 26, 3456)):
            found = model.search(window_of(magnitudes), 24, floor)
            self.assertEqual(found.noise, 12)
            self.assertEqual(found.threshold, threshold)
            self.assertEqual((found.status, found.peak, found.edge, found.arrival),
                             (model.STATUS_FOUND, 27, edge, arrival))
            report(f"FLOOR {floor:2d}: thr {found.threshold}, edge {found.edge}, a {found.arrival}")

    def test_floor_above_peak(self):
        print("\nFLOOR above the peak", flush=True)
        magnitudes = [3] * 64
        magnitudes[24:28] = [50, 45, 120, 400]
        found = model.search(window_of(magnitudes), 24, 26)
        self.assertEqual(found.threshold, 416)
        self.assertEqual((found.status, found.peak, found.edge, found.arrival),
                         (model.STATUS_BELOW_THRESHOLD, 27, None, 3456))
        report(f"FLOOR 26: thr {found.threshold}, status 2, a {found.arrival}")

    def test_floor_full_scale(self):
        print("\nFLOOR 255", flush=True)
        magnitudes = [100] * 64
        magnitudes[30:33] = [3000, 4500, 6000]
        found = model.search(window_of(magnitudes), 24, 255)
        self.assertEqual((found.noise, found.threshold), (306, 4080))
        self.assertEqual((found.status, found.edge, found.arrival), (model.STATUS_FOUND, 30, 3932))
        self.assertEqual(model.search(window_of(magnitudes), 24, 254).arrival, 3930)

        # The clamp still wins over the floor
        found = model.search([(4194303, 0)] * 64, 255, 255)
        self.assertEqual(found.threshold, model.MAGNITUDE_MAX)
        report(f"thr 4080, edge {found.edge}, a 3932; clamp {model.MAGNITUDE_MAX}")

    def test_floor_zero_is_release_1_0(self):
        print("\nFLOOR 0 against the old threshold", flush=True)
        windows = [
            window_of([100] * 40 + [110] + [100] * 23),
            window_of([200, 210, 400] + [0] * 61),
            window_of([4] * 21 + [40, 250] + [4] * 41),
            [(4194303, 0)] * 64,
        ]
        for window in windows:
            for threshold in (0, 9, 24, 255):
                found = model.search(window, threshold, 0)
                self.assertEqual(found, model.search(window, threshold))
                noise = sum(found.magnitudes) >> 6
                self.assertEqual(found.threshold, min(model.MAGNITUDE_MAX, (noise * threshold) >> 3))
        report(f"{len(windows)} windows at four factors")

    # The planted path of PlantedPaths: mag[P] = 350 and thr = 15 without a floor
    def test_floor_in_slot(self):
        print("\nFLOOR through process_slot", flush=True)
        groups = planted_groups(SPARSE_CODE, 290, (20, -10), 64)
        estimate = ((128 * 289 + 5) >> 9) + 127 * 7 - 20
        plain = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7)
        same = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 0)
        self.assertEqual((same.low_word, same.position, same.profile), (plain.low_word, plain.position, plain.profile))
        self.assertEqual((plain.status, plain.position), (model.STATUS_FOUND, 36997))

        raised = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 21)
        self.assertEqual((raised.search.threshold, raised.status, raised.position), (336, model.STATUS_FOUND, 37114))
        below = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 22)
        self.assertEqual((below.search.threshold, below.status, below.position), (352, model.STATUS_BELOW_THRESHOLD,
                                                                                  37120))
        for slot in (raised, below):
            self.assertEqual((slot.power, slot.quality, slot.symbol), (plain.power, plain.quality, plain.symbol))
            self.assertEqual(slot.profile, plain.profile)
        report(f"A {plain.position} at FLOOR 0, {raised.position} at 21, {below.position} with status 2 at 22")

    def test_threshold_word(self):
        print("\nTHRESHOLD fields", flush=True)
        self.assertEqual(model.threshold_word(24), 24)
        self.assertEqual(model.threshold_word(0x18, 0xA5), 0xA518)
        self.assertEqual(model.threshold_fields(0xFFFFFFFF), (255, 255))
        self.assertEqual(model.threshold_fields(0x12345678), (0x78, 0x56))
        report("done")


class Resolution(unittest.TestCase):

    # Candidates lie 127 groups apart, an odd number, so two of them are never equally near an estimate
    def test_tie_rule(self):
        print("\nresolution over every group and estimate", flush=True)
        for group in range(127):
            for estimate in range(2032):
                distances = [abs(estimate - (group + 127 * m)) for m in range(16)]
                nearest = min(distances)
                self.assertEqual(distances.count(nearest), 1)
                self.assertEqual(model.resolve(512 * group + 511, estimate), distances.index(nearest))
        self.assertEqual(model.resolve(512 * 10, 10 + 63), 0)
        self.assertEqual(model.resolve(512 * 10, 10 + 64), 1)
        self.assertEqual(model.resolve(512 * 126, 0), 0)
        self.assertEqual(model.resolve(0, 2031), 15)
        report("no ties, nearest candidate taken")


class Profile(unittest.TestCase):

    def test_saturation(self):
        print("\nprofile saturation", flush=True)
        window = [(0, 0)] * 64
        window[0:4] = [(40000, -40000), (32767, -32768), (32768, -32769), (-5, 7)]
        clamped = model.profile_words(window, 0)
        self.assertEqual(clamped[0], 0x80007FFF80007FFF)
        self.assertEqual(clamped[1], 0x0007FFFB80007FFF)
        self.assertEqual(clamped[2:], [0] * 30)

        window[0:2] = [(40000, -40000), (4194303, -4194304)]
        shifted = model.profile_words(window, 7)
        self.assertEqual(shifted[0], 0x80007FFFFEC70138)
        report(f"SCALE 0 word 0 {clamped[0]:#018x}, SCALE 7 word 0 {shifted[0]:#018x}")

    def test_profile_order(self):
        print("\nprofile word order", flush=True)
        window = [(tau, -tau) for tau in range(64)]
        words = model.profile_words(window, 0)
        self.assertEqual(words[31], (0xFFC1 << 48) | (63 << 32) | (0xFFC2 << 16) | 62)
        report(f"word 31 {words[31]:#018x}")


class Words(unittest.TestCase):

    def test_power_and_quality(self):
        print("\npower and quality", flush=True)
        self.assertEqual(model.power(195072), 1524)
        self.assertEqual(model.quality(131072, 0), 31)
        self.assertEqual(model.quality(5, 300), 0)
        self.assertEqual(model.quality(350, 5), 12)
        self.assertEqual(model.result_low(1524, 2, 31), (1524 << 8) | (2 << 5) | 31)
        report("done")

    def test_registers_and_descriptor(self):
        print("\nregister, descriptor and sample words", flush=True)
        code = [0] * 127
        code[0] = 1
        code[1] = -1
        code[16] = -1
        code[126] = 1
        words = model.code_registers(code)
        self.assertEqual(words, [0xD, 0x3, 0, 0, 0, 0, 0, 0x10000000])
        self.assertEqual(model.code_from_registers(words), code)
        self.assertEqual(model.code_from_registers([0xAAAAAAAA] * 8), [0] * 127)
        self.assertEqual(model.descriptor_word(2, 17, 1024, 507), 0xA8C00FD8)
        self.assertEqual(model.descriptor_fields(0xA8C00FDF),
                         {"bank": 2, "responder": 17, "symbols": 1024, "offset": 507})

        samples = [(-32, 31), (1, -1), (0, 0), (31, -32)]
        self.assertEqual(model.pack_group(samples), 0x81F000FC17E0)
        self.assertEqual(model.unpack_group(0x81F000FC17E0), samples)
        report("done")

    def test_fold_range(self):
        print("\nfold of 1,024 full-scale symbols", flush=True)
        groups = [[(-32, 31)] * 4] * (127 * 1024)
        folded = model.fold(groups, 1024)
        self.assertEqual(set(folded), {(-32768, 31744)})
        report("no wrap")


class Vectors(unittest.TestCase):

    def test_committed_vectors(self):
        print("\ncommitted vectors", flush=True)
        lines = VECTORS.read_text().splitlines()
        self.assertIn("model/make_cases.py", lines[0])
        self.assertIn("do not edit", lines[0])
        words = [int(line, 16) for line in lines if line and not line.startswith("//")]

        count = words[0]
        cursor = 1
        for number in range(count):
            threshold, scale = words[cursor:cursor + 2]
            code = model.code_from_registers(words[cursor + 2:cursor + 10])
            fields = model.descriptor_fields(words[cursor + 10])
            estimate, length = words[cursor + 11:cursor + 13]
            cursor += 13
            self.assertEqual(length, 127 * fields["symbols"])

            pairs = words[cursor:cursor + 2 * length]
            cursor += 2 * length
            sample_words = [pairs[2 * g] | (pairs[2 * g + 1] << 32) for g in range(length)]
            slot = model.process_words(sample_words, code, fields["symbols"], fields["offset"], estimate,
                                       threshold, scale)

            self.assertEqual(words[cursor], slot.relative_timestamp)
            self.assertEqual(words[cursor + 1], slot.low_word)
            profile = [words[cursor + 2 + 2 * w] | (words[cursor + 3 + 2 * w] << 32) for w in range(32)]
            self.assertEqual(profile, slot.profile)
            cursor += 66
            report(f"case {number}: status {slot.status}, m {slot.symbol}, A {slot.position}, "
                   f"peak {slot.search.peak}")
        self.assertEqual(cursor, len(words))

        text, _ = make_cases.build(verbose=False)
        self.assertEqual(VECTORS.read_text(), text)
        report("file regenerates exactly")


if __name__ == "__main__":
    unittest.main(verbosity=2)
