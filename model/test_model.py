"""Self-checks of the reference model and of the committed cases."""

import cmath
import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases
import ulbf_model as model


def zero_re():
    return [[(0, 0)] * 4 for _ in range(4)]


def prb_beats(symbol, samples=None, last=False, cut_beat=None):
    samples = samples or [zero_re() for _ in range(model.RES_PER_PRB)]
    rows = [model.pack_words(samples[re][m]) for re in range(model.RES_PER_PRB) for m in range(4)]
    if cut_beat is not None:
        rows = rows[:cut_beat + 1]
    end = len(rows) - 1
    return [(data, symbol, position == end and (last or cut_beat is not None))
            for position, data in enumerate(rows)]


def descriptor_beat(symbol, last=False, layer_count=None, two_pass=False, layers=None,
                    offsets=((0, 0), (0, 0))):
    if layer_count is None:
        layer_count = len(layers) if layers else 1
    layers = layers if layers is not None else [(0, 0)] * min(layer_count, 16)
    return (model.encode_descriptor(layer_count, two_pass, offsets, symbol, layers), last)


def symbol_stream(symbol, antenna_count, descriptor_count=None, cut_beat=None):
    descriptor_count = antenna_count if descriptor_count is None else descriptor_count
    antenna = []
    for position in range(antenna_count):
        last = position == antenna_count - 1
        antenna += prb_beats(symbol, last=last, cut_beat=cut_beat if last else None)
    descriptors = [descriptor_beat(symbol, position == descriptor_count - 1)
                   for position in range(descriptor_count)]
    return antenna, descriptors


def join(*streams):
    antenna = []
    descriptors = []
    for more_antenna, more_descriptors in streams:
        antenna += more_antenna
        descriptors += more_descriptors
    return antenna, descriptors


def output_symbols(result):
    return [event.prb.symbol for event in result.events if event.kind == "output"]


class Arithmetic(unittest.TestCase):
    def test_coefficient_table(self):
        self.assertEqual(model.COSINE[:5], (1024, 946, 724, 392, 0))
        self.assertEqual(model.SINE[:5], (0, 392, 724, 946, 1024))
        for k in range(16):
            self.assertEqual(model.COSINE[k], round(1024 * math.cos(k * math.pi / 8)))
            self.assertEqual(model.SINE[k], round(1024 * math.sin(k * math.pi / 8)))
            self.assertTrue(model.fits(model.COSINE[k], 12) and model.fits(model.SINE[k], 12))

    def test_worked_example(self):
        elements = zero_re()
        elements[0][1] = (1000, 0)
        self.assertEqual(model.rotation_index(0, 1, (1, 2)), 2)
        self.assertEqual(model.ramp((1000, 0), 2), (707, -707))
        beam = model.pass_beams(elements, (1, 2))[1]
        self.assertEqual(beam, (-707, -707))
        self.assertEqual((model.scale(beam[0], 2), model.scale(beam[1], 2)), (-177, -177))

    def test_worked_example_through_ports(self):
        samples = [zero_re() for _ in range(model.RES_PER_PRB)]
        samples[0][0][1] = (1000, 0)
        antenna = prb_beats(5, samples, last=True)
        descriptors = [descriptor_beat(5, True, layers=[(1, 0)], offsets=((1, 2), (0, 0)))]
        result = model.run(antenna, descriptors, 2, after_reset=False)
        self.assertEqual(len(result.beats), 3)
        self.assertEqual(model.unpack_words(result.beats[0][0]), [(-177, -177), (0, 0), (0, 0), (0, 0)])
        self.assertEqual([user for _, user, _ in result.beats], [0x50] * 3)
        self.assertEqual([last for _, _, last in result.beats], [False, False, True])

    def test_ramp_and_dft_bounds(self):
        # The worst case is k = 2 (724 + 724), which gives 46,336, still under 2^16.
        peak = 0
        for k in range(16):
            for i in (-32768, 32767):
                for q in (-32768, 32767):
                    re, im = model.ramp((i, q), k)
                    peak = max(peak, abs(re), abs(im))
        self.assertEqual(peak, 46336)
        self.assertLess(peak, 1 << 16)
        self.assertLess(16 * peak, 1 << 20)

        elements = [[(-32768, -32768)] * 4 for _ in range(4)]
        beams = model.pass_beams(elements, (0, 0))
        self.assertEqual(beams[0], (-524288, -524288))
        self.assertEqual(model.scale(beams[0][0], 0), -32768)
        self.assertEqual(model.scale(beams[0][0], 4), -32768)
        self.assertEqual(model.scale(-524288 + 16, 4), -32767)

    def test_width_check_raises(self):
        with self.assertRaises(OverflowError):
            model.check_width(1 << 16, 17, "test")

    def test_round_half_up(self):
        self.assertEqual(model.scale(6, 2), 2)
        self.assertEqual(model.scale(-6, 2), -1)
        self.assertEqual(model.scale(-2, 2), 0)
        self.assertEqual(model.scale(5, 1), 3)
        self.assertEqual(model.scale(-5, 1), -2)
        self.assertEqual(model.scale(-7, 0), -7)
        self.assertEqual(model.scale(40000, 0), 32767)
        self.assertEqual(model.scale(-40000, 0), -32768)
        self.assertEqual(model.scale(65534, 1), 32767)
        self.assertEqual(model.scale(65535, 1), 32767)
        self.assertEqual(model.scale(-65536, 1), -32768)
        self.assertEqual(model.scale(-65537, 1), -32768)

    def test_saturation_edges(self):
        # Rounded value, then its 1.0 and 1.1 results
        edges = ((-32770, -32768, -32767), (-32769, -32768, -32767), (-32768, -32768, -32767),
                 (-32767, -32767, -32767), (-32766, -32766, -32766), (32766, 32766, 32766),
                 (32767, 32767, 32767), (32768, 32767, 32767))
        for shift in (0, 1, 2, 4, 7):
            half = (1 << shift) >> 1
            for rounded, old, new in edges:
                # Lowest and highest beam value that round to the same value
                for value in ((rounded << shift) - half, (rounded << shift) + max(half - 1, 0)):
                    with self.subTest(shift=shift, value=value):
                        self.assertEqual(model.round_shift(value, shift), rounded)
                        self.assertEqual(model.scale(value, shift), old)
                        self.assertEqual(model.scale(value, shift, "1.0"), old)
                        self.assertEqual(model.scale(value, shift, "1.1"), new)

    def test_saturation_releases(self):
        self.assertEqual(model.scale(-524288, 4, "1.1"), -32767)
        self.assertEqual(model.scale(-524288 + 16, 4, "1.1"), -32767)
        self.assertEqual(model.scale(-65537, 1, "1.0"), -32768)
        self.assertEqual(model.scale(-65537, 1, "1.1"), -32767)
        self.assertEqual(model.scale(-65538, 1, "1.1"), -32767)
        self.assertEqual(model.scale(65533, 1, "1.1"), 32767)
        self.assertEqual(model.scale(-40000, 0, "1.1"), -32767)
        self.assertEqual(model.scale(-6, 2, "1.1"), -1)
        with self.assertRaises(ValueError):
            model.scale(0, 0, "1.2")

    def test_release_through_ports(self):
        samples = [[[(-32768, 32767)] * 4 for _ in range(4)] for _ in range(model.RES_PER_PRB)]
        antenna = prb_beats(2, samples, last=True)
        descriptors = [descriptor_beat(2, True, layers=[(0, 0), (5, 0)])]
        for release, low in (("1.0", -32768), ("1.1", -32767)):
            result = model.run(antenna, descriptors, 0, after_reset=False, release=release)
            lanes = model.unpack_words(result.beats[0][0])
            self.assertEqual(lanes[0], (low, 32767))
            self.assertEqual(result.counts(), (0, 0, 0, 0, 1))
        self.assertNotIn(-32768, [sample for data, _, _ in result.beats
                                  for lane in model.unpack_words(data) for sample in lane])

    def test_dft_by_complex_products(self):
        rng = random.Random(11)
        for _ in range(50):
            elements = make_cases.uniform_re(rng)
            offset = rng.choice(make_cases.OFFSETS)
            beams = model.pass_beams(elements, offset)
            for kx in range(4):
                for ky in range(4):
                    total = 0
                    for m in range(4):
                        for n in range(4):
                            re, im = model.ramp(elements[m][n], model.rotation_index(m, n, offset))
                            total += complex(re, im) * (-1j) ** ((m * kx + n * ky) % 4)
                    self.assertEqual(beams[4 * kx + ky], (int(total.real), int(total.imag)))

    def test_against_floating_point(self):
        # Each ramp product is off by at most 0.5 LSB of rounding plus 32768 * 0.5 / 1024
        # of coefficient rounding in each of its two terms, so 33 per element.
        rng = random.Random(12)
        for _ in range(50):
            elements = make_cases.uniform_re(rng)
            offset = rng.choice(make_cases.OFFSETS)
            beams = model.pass_beams(elements, offset)
            for kx in range(4):
                for ky in range(4):
                    ideal = 0
                    for m in range(4):
                        for n in range(4):
                            k = model.rotation_index(m, n, offset)
                            x = complex(*elements[m][n])
                            ideal += (x * cmath.exp(-2j * math.pi * k / 16)
                                      * cmath.exp(-2j * math.pi * (m * kx + n * ky) / 4))
                    i, q = beams[4 * kx + ky]
                    self.assertLess(abs(i - ideal.real), 16 * 33)
                    self.assertLess(abs(q - ideal.imag), 16 * 33)


class Fields(unittest.TestCase):
    def test_descriptor_round_trip(self):
        layers = [(l, l % 2) for l in range(16)]
        data = model.encode_descriptor(16, True, ((1, 2), (3, 0)), 9, layers, reserved=(1 << 128) - 1)
        descriptor = model.decode_descriptor(data)
        self.assertEqual(descriptor.layer_count, 16)
        self.assertTrue(descriptor.two_pass)
        self.assertEqual(descriptor.offsets, ((1, 2), (3, 0)))
        self.assertEqual(descriptor.symbol, 9)
        self.assertEqual(descriptor.beams, tuple(range(16)))
        self.assertEqual(descriptor.passes, tuple(l % 2 for l in range(16)))
        self.assertFalse(descriptor.malformed)

    def test_malformed(self):
        def decoded(layer_count, two_pass, layers, spare=()):
            data = model.encode_descriptor(layer_count, two_pass, ((0, 0), (0, 0)), 0, layers,
                                           spare_layers=spare)
            return model.decode_descriptor(data)

        self.assertTrue(decoded(0, False, []).malformed)
        self.assertTrue(decoded(17, True, [(0, 0)] * 16).malformed)
        self.assertTrue(decoded(31, False, [(0, 0)] * 16).malformed)
        self.assertTrue(decoded(2, False, [(0, 0), (3, 1)]).malformed)
        self.assertFalse(decoded(2, False, [(0, 0), (3, 0)], spare=[0x10]).malformed)
        self.assertFalse(decoded(2, True, [(0, 1), (3, 1)]).malformed)
        self.assertFalse(decoded(16, False, [(0, 0)] * 16).malformed)

    def test_layer_major_order(self):
        samples = [[[(re, -re)] * 4 for _ in range(4)] for re in range(model.RES_PER_PRB)]
        antenna = prb_beats(7, samples, last=True)
        descriptors = [descriptor_beat(7, True, layers=[(0, 0), (0, 0)])]
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(len(result.beats), 6)
        self.assertEqual([user for _, user, _ in result.beats], [0x70] * 3 + [0x71] * 3)
        self.assertEqual([last for _, _, last in result.beats], [False] * 5 + [True])
        for j in range(3):
            lanes = model.unpack_words(result.beats[j][0])
            self.assertEqual(lanes, [(16 * (4 * j + i), -16 * (4 * j + i)) for i in range(4)])


class Pairing(unittest.TestCase):
    def test_clean_symbols(self):
        antenna, descriptors = join(symbol_stream(3, 2), symbol_stream(4, 3))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [3, 3, 4, 4, 4])
        self.assertEqual(result.counts(), (0, 0, 0, 0, 5))

    def test_reset_discard(self):
        junk = prb_beats(9)[:20]
        junk[-1] = (junk[-1][0], 9, True)
        antenna = junk + symbol_stream(1, 2)[0]
        descriptors = [descriptor_beat(9, True)] + symbol_stream(1, 2)[1]
        result = model.run(antenna, descriptors, 0, after_reset=True)
        self.assertEqual(output_symbols(result), [1, 1])
        self.assertEqual(result.short_prb_count, 0)

    def test_specification_example(self):
        symbol_prbs = 273
        n = 6
        antenna = []
        for position in range(240, symbol_prbs):
            antenna += prb_beats(n, last=position == symbol_prbs - 1)
        antenna = antenna[17:]
        antenna += symbol_stream(n + 1, symbol_prbs)[0] + symbol_stream(n + 2, symbol_prbs)[0]
        descriptors = symbol_stream(n + 1, symbol_prbs)[1][20:] + symbol_stream(n + 2, symbol_prbs)[1]
        result = model.run(antenna, descriptors, 0, after_reset=True)
        self.assertEqual(result.symbol_drop_count, 1)
        self.assertEqual(result.mismatch_count, 0)
        self.assertEqual(output_symbols(result), [n + 2] * symbol_prbs)
        dropped = [event.prb.symbol for event in result.events if event.kind == "antenna_discarded"]
        self.assertEqual(dropped, [n + 1] * symbol_prbs)

    def test_dropped_descriptor(self):
        antenna, descriptors = join(symbol_stream(2, 4, 3), symbol_stream(3, 2))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [2, 2, 3, 3])
        self.assertEqual(result.mismatch_count, 1)

    def test_antenna_symbol_short(self):
        antenna, descriptors = join(symbol_stream(2, 3, 4), symbol_stream(3, 2))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [2, 2, 3, 3])
        self.assertEqual(result.mismatch_count, 1)

    def test_symbol_distance(self):
        # Distance 8 drops the antenna symbol and 9 the descriptor symbol
        antenna, descriptors = join(symbol_stream(12, 2, 0), symbol_stream(4, 1))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [4])
        self.assertEqual(result.symbol_drop_count, 1)

        antenna, descriptors = join(symbol_stream(14, 0, 2), symbol_stream(5, 1))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [5])
        self.assertEqual(result.symbol_drop_count, 1)

    def test_wrong_symbol_inside(self):
        antenna, descriptors = symbol_stream(3, 4)
        antenna[48] = (antenna[48][0], 4, False)
        antenna, descriptors = join((antenna, descriptors), symbol_stream(4, 1))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [3, 4])
        self.assertEqual((result.mismatch_count, result.symbol_drop_count), (1, 0))

    def test_short_prb(self):
        antenna, descriptors = join(symbol_stream(1, 2, cut_beat=46), symbol_stream(2, 1))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [1, 2])
        self.assertEqual(result.counts(), (0, 0, 0, 1, 2))

    def test_malformed_pairs_normally(self):
        antenna, descriptors = symbol_stream(1, 3)
        descriptors[1] = descriptor_beat(1, False, layer_count=0)
        descriptors[2] = descriptor_beat(1, True, layer_count=17)
        antenna, descriptors = join((antenna, descriptors), symbol_stream(2, 1))
        result = model.run(antenna, descriptors, 0, after_reset=False)
        self.assertEqual(output_symbols(result), [1, 2])
        self.assertEqual(result.counts(), (0, 0, 2, 0, 2))

    def test_shift_change(self):
        samples = [[[(4000, 0)] * 4 for _ in range(4)] for _ in range(model.RES_PER_PRB)]
        antenna = prb_beats(1, samples) + prb_beats(1, samples, last=True)
        descriptors = [descriptor_beat(1), descriptor_beat(1, True)]
        result = model.run(antenna, descriptors, [(0, 7), (48, 6)], after_reset=False)
        self.assertEqual(model.unpack_words(result.beats[0][0])[0], (500, 0))
        self.assertEqual(model.unpack_words(result.beats[3][0])[0], (1000, 0))


class SaturationCase(unittest.TestCase):
    def counts(self, builder):
        case = builder()
        return make_cases.saturation_counts(case, make_cases.evaluate(case))

    def test_every_position_and_layer(self):
        counts = self.counts(make_cases.saturation_case)
        self.assertEqual(make_cases.saturation_misses(counts), [])
        for slot in range(4):
            for part in "IQ":
                for name in ("exact", "below", "above"):
                    with self.subTest(slot=slot, part=part, kind=name):
                        hits = [counts[(layer, slot, part)][name] for layer in range(16)]
                        self.assertGreater(min(hits), 0)

    def test_misses_are_reported(self):
        # windows never reaches the limits, so every layer and position misses
        misses = make_cases.saturation_misses(self.counts(make_cases.windows_case))
        self.assertIn("no exact sample on layer 0 slot 0 I", misses)
        self.assertIn("no below sample on layer 15 slot 3 Q", misses)


class CommittedCases(unittest.TestCase):
    def test_cases_replay(self):
        folders = sorted(path for path in make_cases.CASES.iterdir() if path.is_dir())
        self.assertTrue(folders, "no cases under tests/cases")
        for folder in folders:
            for release in make_cases.EXPECTED_FILES:
                with self.subTest(case=folder.name, release=release):
                    expected, computed = make_cases.replay(folder, release)
                    self.assertEqual(expected[1], computed[1])
                    self.assertTrue(expected[0] == computed[0], "layer beats differ")

    def test_generator_matches(self):
        for name, (_, _, files) in make_cases.generate().items():
            for file_name, text in files.items():
                with self.subTest(case=name, file=file_name):
                    path = make_cases.CASES / name / file_name
                    self.assertTrue(path.exists(), f"{path} missing")
                    self.assertTrue(path.read_text() == text, f"{path} is stale")


if __name__ == "__main__":
    unittest.main()
