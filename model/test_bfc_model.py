import random
import unittest

from model.bfc_model import (
    BfcModel, Outputs, UnknownValue, beam_output, coupling_header, coupling_payload, expected_word,
    frame_beats, gain_payload, gains_header, invalid_header, lane_half_sum, merge_column, merge_weights,
    mode_word, pack_value, pack_weight, raw_header, raw_payload, round_half_even, sample_beat, saturate,
    stimulus_word, unpack_output, unpack_value, unpack_weight,
)

MOST_NEGATIVE_WEIGHT = (-2048, -2048)
MOST_NEGATIVE_VALUE = (-32768, -32768)
ONE = (16384, 0)
ZERO = (0, 0)


def identity():
    return [[ONE if i == j else ZERO for j in range(16)] for i in range(16)]


class Stimulus:
    def __init__(self, reset_cycles=4):
        self.rows = [(0, 0, 0, 0)] * reset_cycles

    @property
    def now(self):
        return len(self.rows)

    def idle(self, cycles=1):
        self.rows += [(1, 0, 0, 0)] * cycles

    def reset(self, cycles):
        self.rows += [(0, 0, 0, 0)] * cycles

    def frame(self, samples=None, marker=False, valid=0xFF, slot8=None, nine=True):
        """Eight sample slots and, if nine, a slot 8 carrying slot8 (or nothing); returns c0."""
        c0 = self.now
        beats = frame_beats(samples) if samples is not None else [0] * 8
        for k in range(8):
            if valid >> k & 1:
                self.rows.append((1, 1, 1 if marker and k == 0 else 0, beats[k]))
            else:
                self.rows.append((1, 0, 0, 0))
        if nine:
            self.rows.append((1, 1, 0, slot8) if slot8 is not None else (1, 0, 0, 0))
        return c0

    def config(self, words):
        for word in words:
            self.frame(valid=0, slot8=word)


def random_samples(rng, scale=20000):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]


def random_weights(rng, scale=600):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)] for _ in range(2)]


def random_coupling(rng):
    return [[(16384 + rng.randint(-2000, 2000), rng.randint(-2000, 2000)) if i == j
             else (rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for j in range(16)] for i in range(16)]


def random_gains(rng):
    return [(16384 + rng.randint(-3000, 3000), rng.randint(-2000, 2000)) for _ in range(16)]


def raw_words(weights, symbol):
    words = []
    for beam in range(2):
        words.append(raw_header(symbol, beam))
        words += [raw_payload(weights[beam], m) for m in range(8)]
    return words


def table_words(coupling, gains):
    words = []
    for i in range(16):
        words.append(coupling_header(i))
        words += [coupling_payload(coupling[i][j]) for j in range(16)]
    words.append(gains_header())
    words += [gain_payload(g) for g in gains]
    return words


def configured(rng, symbols=1, mode=(mode_word(3, 1),)):
    """Aligned traffic with every store loaded; the next marker commits them."""
    stimulus = Stimulus()
    stimulus.frame(random_samples(rng), marker=True)
    weights = [random_weights(rng) for _ in range(symbols)]
    coupling = random_coupling(rng)
    gains = random_gains(rng)
    for symbol in range(symbols):
        stimulus.config(raw_words(weights[symbol], symbol))
    stimulus.config(table_words(coupling, gains))
    stimulus.config(mode)
    return stimulus, weights, coupling, gains


def run(stimulus, beams=2):
    model = BfcModel(beams)
    return model, model.run(stimulus.rows)


def cycles_where(outputs, field):
    return [n for n, out in enumerate(outputs) if getattr(out, field)]


def expected_data(weff, samples, enables=3):
    values = [beam_output(weff[beam], samples) if enables >> beam & 1 else (0, 0) for beam in range(2)]
    return pack_value(values[0]) | (pack_value(values[1]) << 32)


def events(model, kind):
    return [(cycle, details) for cycle, name, details in model.log if name == kind]


class RoundingTest(unittest.TestCase):
    def test_ties_go_to_even(self):
        cases = {
            1 << 10: 0,
            3 << 10: 2,
            5 << 10: 2,
            7 << 10: 4,
            -(1 << 10): 0,
            -(3 << 10): -2,
            -(5 << 10): -2,
            -(7 << 10): -4,
        }
        for value, expected in cases.items():
            self.assertEqual(round_half_even(value, 11), expected, value)

    def test_near_ties(self):
        self.assertEqual(round_half_even((1 << 10) + 1, 11), 1)
        self.assertEqual(round_half_even((1 << 10) - 1, 11), 0)
        self.assertEqual(round_half_even(-(1 << 10) - 1, 11), -1)
        self.assertEqual(round_half_even(-(1 << 10) + 1, 11), 0)
        self.assertEqual(round_half_even((3 << 27) - 1, 28), 1)
        self.assertEqual(round_half_even(-(3 << 27) + 1, 28), -1)

    def test_saturate(self):
        self.assertEqual(saturate(32767, 16), 32767)
        self.assertEqual(saturate(32768, 16), 32767)
        self.assertEqual(saturate(-32768, 16), -32768)
        self.assertEqual(saturate(-32769, 16), -32768)
        self.assertEqual(saturate(2047, 12), 2047)
        self.assertEqual(saturate(2048, 12), 2047)
        self.assertEqual(saturate(-2048, 12), -2048)
        self.assertEqual(saturate(-2049, 12), -2048)


class LaneTest(unittest.TestCase):
    def test_most_negative_product(self):
        re, im = lane_half_sum([MOST_NEGATIVE_WEIGHT] * 8, [MOST_NEGATIVE_VALUE] * 8)
        self.assertEqual((re, im), (0, 1 << 30))
        self.assertEqual(beam_output([MOST_NEGATIVE_WEIGHT] * 16, [MOST_NEGATIVE_VALUE] * 16), (0, 32767))

    def test_full_scale_sums(self):
        positive = lane_half_sum([MOST_NEGATIVE_WEIGHT] * 8, [(-32768, 32767)] * 8)
        negative = lane_half_sum([MOST_NEGATIVE_WEIGHT] * 8, [(32767, -32768)] * 8)
        self.assertEqual(positive[0], 8 * ((1 << 26) + 2048 * 32767))
        self.assertEqual(negative[0], -8 * ((1 << 26) + 2048 * 32767))
        for value in positive + negative:
            self.assertTrue(-(1 << 31) <= value < (1 << 31))
        self.assertEqual(beam_output([MOST_NEGATIVE_WEIGHT] * 16, [(-32768, 32767)] * 16)[0], 32767)
        self.assertEqual(beam_output([MOST_NEGATIVE_WEIGHT] * 16, [(32767, -32768)] * 16)[0], -32768)

    def test_output_ties(self):
        weights = [(1024, 0)] + [ZERO] * 15
        cases = {(1, -1): (0, 0), (3, -3): (2, -2), (5, -5): (2, -2), (7, -7): (4, -4)}
        for sample, expected in cases.items():
            self.assertEqual(beam_output(weights, [sample] + [ZERO] * 15), expected, sample)

    def test_half_sum_uses_both_lanes(self):
        weights = [ZERO] * 15 + [(1024, 0)]
        samples = [ZERO] * 15 + [(3, 5)]
        self.assertEqual(beam_output(weights, samples), (2, 2))


class MergeTest(unittest.TestCase):
    def test_most_negative_everywhere(self):
        weff = merge_column([MOST_NEGATIVE_WEIGHT] * 16, [MOST_NEGATIVE_VALUE] * 16, MOST_NEGATIVE_VALUE)
        self.assertEqual(weff, (2047, -2048))

    def test_identity_keeps_weights(self):
        rng = random.Random(1)
        raw = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)] for _ in range(2)]
        self.assertEqual(merge_weights(raw, identity(), [ONE] * 16), raw)

    def test_rotation_saturates(self):
        raw = [[MOST_NEGATIVE_WEIGHT] * 16, [(2047, 2047)] * 16]
        weff = merge_weights(raw, identity(), [(0, 16384)] * 16)
        self.assertEqual(weff[0][0], (2047, -2048))
        self.assertEqual(weff[1][0], (-2047, 2047))

    def test_ties(self):
        cases = {1: 0, 3: 2, 5: 2, -1: 0, -3: -2, -5: -2}
        for weight, expected in cases.items():
            raw = [(weight, weight)] + [ZERO] * 15
            coupling = [ONE] + [ZERO] * 15
            self.assertEqual(merge_column(raw, coupling, (8192, 0)), (expected, expected), weight)

    def test_saturation_both_ends(self):
        coupling = [(32767, 0)] * 16
        self.assertEqual(merge_column([(2047, -2048)] * 16, coupling, (32767, 0)), (2047, -2048))
        self.assertEqual(merge_column([(1, 0)] * 16, coupling, (32767, 0)), (64, 0))

    def test_unknown_propagates(self):
        self.assertIsNone(merge_column([ZERO] * 16, [ONE] * 16, None))
        self.assertIsNone(merge_column([None] + [ZERO] * 15, [ONE] * 16, ONE))
        self.assertIsNone(merge_column([ZERO] * 16, [ONE] * 15 + [None], ONE))


class PackingTest(unittest.TestCase):
    def test_complex_round_trip(self):
        for re in (-2048, -1, 0, 1, 2047):
            for im in (-2048, 0, 2047):
                self.assertEqual(unpack_weight(pack_weight((re, im))), (re, im))
        for re in (-32768, -1, 0, 32767):
            for im in (-32768, 1, 32767):
                self.assertEqual(unpack_value(pack_value((re, im))), (re, im))
        self.assertEqual(pack_weight((-1, 1)), 0x001FFF)
        self.assertEqual(pack_value((-32768, 32767)), 0x7FFF8000)

    def test_headers(self):
        self.assertEqual(raw_header(13, 1), 0x9D10_0000_0000_0000)
        self.assertEqual(coupling_header(15), 0xAF00_0000_0000_0000)
        self.assertEqual(gains_header(), 0xB000_0000_0000_0000)
        self.assertEqual(mode_word(2, 1), 0xC000_0000_0000_0102)
        self.assertEqual(invalid_header(7), 0xF000_0000_0000_0000)

    def test_payloads(self):
        weights = [(k, -k) for k in range(16)]
        word = raw_payload(weights, 3)
        self.assertEqual(word >> 63, 0)
        self.assertEqual(unpack_weight(word), (6, -6))
        self.assertEqual(unpack_weight(word >> 32), (7, -7))
        self.assertEqual((word >> 24) & 0xFF, 0)
        self.assertEqual(unpack_value(coupling_payload((-5, 9))), (-5, 9))
        self.assertEqual(gain_payload(ONE), 0x4000)

    def test_samples_and_outputs(self):
        beat = sample_beat((1, -2), (-32768, 32767))
        self.assertEqual(beat, 0x7FFF8000_FFFE0001)
        samples = [(k, 100 + k) for k in range(16)]
        beats = frame_beats(samples)
        self.assertEqual(unpack_value(beats[5]), samples[10])
        self.assertEqual(unpack_value(beats[5] >> 32), samples[11])
        self.assertEqual(unpack_output(0x7FFF8000_00010002), [(2, 1), (-32768, 32767)])

    def test_vector_words(self):
        self.assertEqual(stimulus_word(1, 0, 1, 0xABC), (1 << 66) | (1 << 64) | 0xABC)
        self.assertEqual(expected_word(Outputs(1, 0, 1, 5)), (1 << 67) | (1 << 66) | (1 << 64) | 5)
        self.assertEqual(expected_word(Outputs(0, 0, 0, None)), 0)


class TimingTest(unittest.TestCase):
    def test_latency_and_frame_rate(self):
        stimulus = Stimulus()
        starts = [stimulus.frame(marker=(n == 0)) for n in range(6)]
        stimulus.idle(40)
        model, outputs = run(stimulus)
        self.assertEqual(cycles_where(outputs, "out_valid"), [c0 + 25 for c0 in starts])
        self.assertEqual(cycles_where(outputs, "out_sym"), [starts[0] + 25])
        self.assertEqual(cycles_where(outputs, "out_err"), [])
        self.assertIsNone(outputs[starts[0] + 24].out_data)
        self.assertEqual(outputs[starts[0] + 25].out_data, 0)
        self.assertEqual(outputs[0], Outputs(0, 0, 0, None))

    def test_frames_every_eight_cycles(self):
        stimulus = Stimulus()
        stimulus.frame(marker=True)
        stimulus.idle(9 * 36)
        first = stimulus.frame(nine=False)
        second = stimulus.frame(marker=True)
        stimulus.idle(40)
        model, outputs = run(stimulus)
        self.assertEqual(second - first, 8)
        self.assertEqual(cycles_where(outputs, "out_valid")[1:], [first + 25, second + 25])
        self.assertEqual(outputs[second + 25].out_sym, 1)
        self.assertEqual(cycles_where(outputs, "out_err"), [])

    def test_partial_frame(self):
        stimulus = Stimulus()
        marker = stimulus.frame(marker=True, slot8=coupling_header(3))
        partial = stimulus.frame(valid=0xF7, slot8=mode_word(3, 1))
        stimulus.frame()
        stimulus.idle(40)
        model, outputs = run(stimulus)
        self.assertEqual(cycles_where(outputs, "out_err"), [partial + 7 + 3])
        self.assertEqual(cycles_where(outputs, "out_valid"), [marker + 25])
        self.assertEqual(events(model, "error")[0][1]["reasons"], ["partial_frame", "packet_cut"])
        self.assertEqual([d["type"] for _, d in events(model, "packet")], [2])
        self.assertFalse(model.commit_pending)
        self.assertEqual(model.mode_en, 0)
        self.assertFalse(model.aligned)

    def test_misaligned_marker(self):
        for discarded in (False, True):
            stimulus = Stimulus()
            stimulus.frame(marker=True)
            stimulus.idle(9 * 36)
            complete = stimulus.frame()
            stimulus.rows.append((1, 1, 0, 0) if discarded else (1, 0, 0, 0))
            stimulus.idle(2)
            marker = stimulus.frame(marker=True)
            stimulus.idle(40)
            model, outputs = run(stimulus)
            self.assertEqual(marker - complete, 12)
            self.assertEqual(cycles_where(outputs, "out_err"), [marker + 3] if discarded else [])
            self.assertEqual(cycles_where(outputs, "out_valid")[1:], [complete + 25, marker + 25])
            self.assertEqual(events(model, "realign")[0][1], {"count": 3, "discarded": discarded})

    def test_marker_in_first_cycle_after_reset(self):
        stimulus = Stimulus()
        first = stimulus.frame(marker=True)
        lost = stimulus.frame()
        stimulus.idle(first + 24 - stimulus.now)
        stimulus.rows += [(0, 1, 1, 0)] * 2
        second = stimulus.frame(marker=True)
        stimulus.idle(40)
        model, outputs = run(stimulus)
        self.assertEqual(first, 4)
        self.assertEqual(cycles_where(outputs, "out_valid"), [first + 25, second + 25])
        self.assertEqual(cycles_where(outputs, "out_sym"), [first + 25, second + 25])
        self.assertEqual([d["c0"] for _, d in events(model, "lost")], [lost])

    def test_reset_loses_frames_in_flight(self):
        for low_at, kept in ((23, False), (24, True)):
            stimulus = Stimulus()
            stimulus.frame(marker=True)
            c0 = stimulus.frame()
            stimulus.idle(c0 + low_at - stimulus.now)
            stimulus.reset(1)
            stimulus.idle(20)
            model, outputs = run(stimulus)
            self.assertEqual(outputs[c0 + 25].out_valid, int(kept))
            self.assertEqual(outputs[c0 + 25].out_data, 0)
            self.assertEqual(outputs[-1].out_data, 0)

    def test_out_err_through_reset(self):
        for low_at, seen in ((1, False), (2, True)):
            stimulus = Stimulus()
            stimulus.frame(marker=True)
            stimulus.idle(8)
            bad = stimulus.now
            stimulus.rows.append((1, 1, 0, invalid_header(0)))
            stimulus.idle(low_at - 1)
            stimulus.reset(1)
            stimulus.idle(10)
            model, outputs = run(stimulus)
            self.assertEqual(cycles_where(outputs, "out_err"), [bad + 3] if seen else [])


class ConfigurationTest(unittest.TestCase):
    def test_error_events(self):
        stimulus = Stimulus()
        stimulus.frame(marker=True)
        stimulus.idle(9 * 36)
        words = [invalid_header(0), invalid_header(5), invalid_header(6), invalid_header(7),
                 raw_header(14, 0), raw_header(0, 2), coupling_payload(ONE), coupling_header(1),
                 gains_header(), invalid_header(7), mode_word(1, 0)]
        start = stimulus.now
        stimulus.config(words)
        stimulus.idle(10)
        model, outputs = run(stimulus)
        slot8 = [start + 9 * n + 8 for n in range(len(words))]
        expected = [slot8[n] + 3 for n in (0, 1, 2, 3, 4, 5, 8, 9)]
        self.assertEqual(cycles_where(outputs, "out_err"), expected)
        reasons = [d["reasons"] for _, d in events(model, "error")]
        self.assertEqual(reasons[4:], [["symbol_range"], ["beam_range"], ["header_in_packet"],
                                       ["header_in_packet", "header_type"]])
        self.assertEqual(model.mode_en, 1)

    def test_second_mode_word_keeps_commit(self):
        rng = random.Random(3)
        stimulus, weights, coupling, gains = configured(rng, mode=(mode_word(3, 1), mode_word(3, 0)))
        marker = stimulus.frame(random_samples(rng), marker=True)
        samples = [random_samples(rng) for _ in range(37)]
        starts = [stimulus.frame(s) for s in samples]
        stimulus.idle(30)
        model, outputs = run(stimulus)
        start = events(model, "merge_start")[-1][1]
        self.assertEqual((start["raw_sel"], start["symbol"]), (1, 0))
        weff = merge_weights(weights[0], coupling, gains)
        self.assertEqual(outputs[starts[-1] + 25].out_data, expected_data(weff, samples[-1]))

    def test_raw_target_holds_across_swap(self):
        rng = random.Random(4)
        stimulus = Stimulus()
        stimulus.frame(marker=True)
        stimulus.idle(9 * 36)
        words = raw_words(random_weights(rng), 5)[:9]
        stimulus.config([mode_word(0, 1)] + words[:5])
        stimulus.frame(marker=True, slot8=words[5])
        stimulus.config(words[6:])
        stimulus.idle()
        model, outputs = run(stimulus)
        self.assertEqual(model.raw_sel, 1)
        stores = [d["store"] for _, d in events(model, "write")]
        self.assertEqual(stores, ["raw1"] * 8)

    def test_unknown_weights_raise(self):
        rng = random.Random(5)
        stimulus, weights, coupling, gains = configured(rng, mode=(mode_word(3, 0),))
        stimulus.frame(random_samples(rng), marker=True)
        for _ in range(37):
            stimulus.frame(random_samples(rng))
        with self.assertRaises(UnknownValue):
            run(stimulus)


class MergeScheduleTest(unittest.TestCase):
    def traffic(self, seed, update):
        rng = random.Random(seed)
        stimulus, weights, coupling, gains = configured(rng, symbols=2)
        marker = stimulus.frame(random_samples(rng), marker=True, slot8=update[0])
        samples = []
        starts = []
        for n in range(1, 40):
            samples.append(random_samples(rng))
            starts.append(stimulus.frame(samples[-1], slot8=update[n] if n < len(update) else None))
        stimulus.idle(30)
        model, outputs = run(stimulus)
        return marker, weights, coupling, gains, samples, starts, model, outputs

    def test_first_frame_with_new_weights(self):
        marker, weights, coupling, gains, samples, starts, model, outputs = self.traffic(6, [None])
        weff = merge_weights(weights[0], coupling, gains)
        for n, c0 in enumerate(starts, 1):
            data = outputs[c0 + 25].out_data
            self.assertEqual(data, expected_data(weff, samples[n - 1]) if n >= 35 else 0, n)
        new = [d["c0"] for _, d in events(model, "output") if d["new_weights"]]
        self.assertEqual(new[-1], marker + 9 * 35)
        done = events(model, "merge_done")[-1][1]
        self.assertEqual(done["swap_cycle"], marker + 320)
        handover = [c for c, d in events(model, "handover") if d["c0"] == marker + 9 * 35][0]
        self.assertEqual(handover - marker, 323)

    def test_coupling_write_during_merge(self):
        rng = random.Random(7)
        row = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(16)]
        update = [coupling_header(0)] + [coupling_payload(value) for value in row]
        marker, weights, coupling, gains, samples, starts, model, outputs = self.traffic(7, update)
        seen = coupling[:]
        seen[0] = [row[j] if j in (1, 2, 3, 4, 5, 6, 7, 11, 12, 13, 14, 15) else coupling[0][j]
                   for j in range(16)]
        weff = merge_weights(weights[0], seen, gains)
        self.assertNotEqual(weff, merge_weights(weights[0], coupling, gains))
        self.assertNotEqual(weff, merge_weights(weights[0], [row] + coupling[1:], gains))
        self.assertEqual(outputs[starts[-1] + 25].out_data, expected_data(weff, samples[-1]))

    def test_gain_write_during_merge(self):
        rng = random.Random(8)
        new_gains = [(rng.randint(8000, 20000), rng.randint(-4000, 4000)) for _ in range(16)]
        update = [gains_header()] + [gain_payload(g) for g in new_gains]
        marker, weights, coupling, gains, samples, starts, model, outputs = self.traffic(8, update)
        seen = [gains[j] if j in (8, 9) else new_gains[j] for j in range(16)]
        weff = merge_weights(weights[0], coupling, seen)
        self.assertNotEqual(weff, merge_weights(weights[0], coupling, new_gains))
        self.assertEqual(outputs[starts[-1] + 25].out_data, expected_data(weff, samples[-1]))

    def test_marker_during_merge_restarts(self):
        rng = random.Random(9)
        stimulus, weights, coupling, gains = configured(rng, symbols=2)
        first = stimulus.frame(random_samples(rng), marker=True)
        for _ in range(19):
            stimulus.frame(random_samples(rng))
        second = stimulus.frame(random_samples(rng), marker=True)
        samples = [random_samples(rng) for _ in range(36)]
        starts = [stimulus.frame(s) for s in samples]
        stimulus.idle(30)
        model, outputs = run(stimulus)
        self.assertIn(second + 3, cycles_where(outputs, "out_err"))
        self.assertEqual(events(model, "merge_restart")[0][1]["symbol"], 1)
        self.assertEqual([d["marker_cycle"] for _, d in events(model, "merge_done")][-1], second)
        weff = merge_weights(weights[1], coupling, gains)
        self.assertEqual(outputs[starts[33] + 25].out_data, 0)
        self.assertEqual(outputs[starts[34] + 25].out_data, expected_data(weff, samples[34]))
        self.assertEqual(starts[34], second + 9 * 35)

    def test_one_beam_enabled(self):
        rng = random.Random(10)
        stimulus, weights, coupling, gains = configured(rng, mode=(mode_word(1, 1),))
        stimulus.frame(random_samples(rng), marker=True)
        samples = [random_samples(rng) for _ in range(36)]
        starts = [stimulus.frame(s) for s in samples]
        stimulus.idle(starts[-1] + 23 - stimulus.now)
        stimulus.reset(3)
        stimulus.idle(5)
        model, outputs = run(stimulus)
        weff = merge_weights(weights[0], coupling, gains)
        data = outputs[starts[-2] + 25].out_data
        self.assertEqual(data, expected_data(weff, samples[-2], enables=1))
        self.assertEqual(data >> 32, 0)
        self.assertNotEqual(data, 0)
        self.assertEqual(outputs[starts[-1] + 25], Outputs(0, 0, 0, data))
        self.assertEqual(outputs[-1], Outputs(0, 0, 0, data))


if __name__ == "__main__":
    unittest.main()
