import random
import unittest

from model.bfc_model import (
    BfcModel, Outputs, UnknownValue, beam_output, coupling_header, coupling_payload, expected_word,
    frame_beats, gain_payload, gains_header, invalid_header, lane_half_sum, merge_column, merge_weights,
    mode_word, pack_bank_rows, pack_raw_words, pack_value, pack_weight, raw_header, raw_packet, raw_payload,
    round_half_even, sample_beat, saturate, stimulus_word, unpack_bank_rows, unpack_output, unpack_raw_words,
    unpack_value, unpack_weight,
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


def random_weights(rng, scale=600, beams=2):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)] for _ in range(beams)]


def random_coupling(rng):
    return [[(16384 + rng.randint(-2000, 2000), rng.randint(-2000, 2000)) if i == j
             else (rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for j in range(16)] for i in range(16)]


def random_gains(rng):
    return [(16384 + rng.randint(-3000, 3000), rng.randint(-2000, 2000)) for _ in range(16)]


def raw_words(weights, symbol):
    words = []
    for beam, weights_of_beam in enumerate(weights):
        words += raw_packet(symbol, beam, weights_of_beam)
    return words


def table_words(coupling, gains):
    words = []
    for i in range(16):
        words.append(coupling_header(i))
        words += [coupling_payload(coupling[i][j]) for j in range(16)]
    words.append(gains_header())
    words += [gain_payload(g) for g in gains]
    return words


def configured(rng, symbols=1, mode=None, beams=2):
    """Aligned traffic with every store loaded; the next marker commits them."""
    samples = random_samples(rng)
    weights = [random_weights(rng, beams=beams) for _ in range(symbols)]
    return loaded(samples, weights, random_coupling(rng), random_gains(rng),
                  mode or (mode_word((1 << beams) - 1, 1),))


def loaded(samples, weights, coupling, gains, mode):
    stimulus = Stimulus()
    stimulus.frame(samples, marker=True)
    for symbol, weights_of_symbol in enumerate(weights):
        stimulus.config(raw_words(weights_of_symbol, symbol))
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


def expected_beats(weff, samples, enables=7):
    values = [beam_output(weff[beam], samples) if enables >> beam & 1 else (0, 0) for beam in range(3)]
    return pack_value(values[0]) | (pack_value(values[1]) << 32), pack_value(values[2])


def beats_at(outputs, c0):
    return outputs[c0 + 25].out_data, outputs[c0 + 26].out_data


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



class ThreeBeamPackingTest(unittest.TestCase):
    def test_bank_rows_round_trip(self):
        rng = random.Random(11)
        weights = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)] for _ in range(3)]
        weights[2][0] = (-2048, -1)
        weights[2][8] = (2047, -2048)
        rows_a, rows_b = pack_bank_rows(weights)
        self.assertEqual((len(rows_a), len(rows_b)), (9, 9))
        self.assertEqual(unpack_bank_rows([rows_a, rows_b], 3), weights)
        self.assertTrue(all(unknown == 0 for _, unknown in rows_a + rows_b))

        # beam 2 bytes and row 8 of step 0
        e0 = pack_weight(weights[2][8]) << 24 | pack_weight(weights[2][0])
        self.assertEqual(e0, 0x800_7FF_FFF_800)
        a0, b0, a8 = rows_a[0][0], rows_b[0][0], rows_a[8][0]
        self.assertEqual((a0 >> 24 & 0xFF, a0 >> 56, b0 >> 24 & 0xFF, b0 >> 56), (0x00, 0xF8, 0xFF, 0xFF))
        self.assertEqual(a8 & 0xFFFF, e0 >> 32)
        self.assertEqual(rows_b[8][0] >> 48, pack_weight(weights[2][15]) >> 8)
        self.assertEqual(a0 & 0xFFFFFF, pack_weight(weights[0][0]))
        self.assertEqual(b0 >> 32 & 0xFFFFFF, pack_weight(weights[1][8]))

    def test_unknown_weight_stays_in_its_bits(self):
        weights = [[(k, -k) for k in range(16)] for _ in range(3)]
        weights[2][11] = None
        result = unpack_bank_rows(pack_bank_rows(weights), 3)
        self.assertEqual(sum(weight is None for beam in result for weight in beam), 1)
        self.assertIsNone(result[2][11])

    def test_two_beam_rows_keep_spare_bytes_clear(self):
        weights = [[(-1, -1)] * 16 for _ in range(2)]
        rows_a, rows_b = pack_bank_rows(weights)
        self.assertEqual(len(rows_a), 8)
        self.assertEqual({row for row, _ in rows_a + rows_b}, {0x00FFFFFF_00FFFFFF})
        self.assertEqual(unpack_bank_rows([rows_a, rows_b], 2), weights)

    def test_raw_words_round_trip(self):
        rng = random.Random(12)
        weights = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
        words = pack_raw_words(weights)
        self.assertEqual(len(words), 6)
        self.assertEqual(unpack_raw_words(words), weights)
        self.assertEqual(words[0] & 0xFFFFFF, pack_weight(weights[0]))
        self.assertEqual((words[1] & 0xFF) << 16 | words[0] >> 48, pack_weight(weights[2]))
        self.assertEqual(words[5] >> 40, pack_weight(weights[15]))

        # weights 2 to 5 have bits in word 1
        missing = unpack_raw_words([words[0], None] + words[2:])
        self.assertEqual([k for k, weight in enumerate(missing) if weight is None], [2, 3, 4, 5])

    def test_packet_with_negative_imaginary_parts(self):
        weights = [(k + 1, k + 2) for k in range(16)]
        weights[7] = (5, -1)
        weights[15] = (-2048, -2048)
        packet = raw_packet(13, 2, weights)
        self.assertEqual(packet[0], 0x9D20_0000_0000_0000)
        self.assertTrue(all(word >> 63 == 0 for word in packet[1:]))
        self.assertEqual(packet[4] >> 32, pack_weight((5, -1)))
        self.assertEqual(packet[8] >> 32, 0x800800)

        stimulus = Stimulus()
        stimulus.frame(marker=True)
        start = stimulus.now
        stimulus.config(packet)
        stimulus.idle(2)
        model, outputs = run(stimulus, beams=3)
        words = pack_raw_words(weights)
        self.assertEqual(model.raw[1][18 * 13 + 12:18 * 13 + 18], words)
        self.assertEqual([words[2] >> 63, words[5] >> 63], [1, 1])
        writes = [(cycle, d["address"], d["payload"]) for cycle, d in events(model, "write")]
        self.assertEqual(writes, [(start + 9 * (m + 1) + 9, 18 * 13 + 12 + a, m)
                                  for a, m in enumerate((1, 2, 3, 5, 6, 7))])
        self.assertEqual(events(model, "packet_end")[0][1], {"kind": "raw", "words": 6, "reason": "complete"})
        self.assertEqual(cycles_where(outputs, "out_err"), [])


class ThreeBeamConfigurationTest(unittest.TestCase):
    def test_abandoned_packet_keeps_written_words(self):
        rng = random.Random(13)
        first, second, third = random_weights(rng, beams=3)
        stimulus = Stimulus()
        stimulus.frame(marker=True)
        stimulus.config(raw_packet(4, 2, first)[:6] + [raw_header(4, 3)])
        after_header = stimulus.now
        stimulus.config(raw_packet(4, 2, second))
        stimulus.config(raw_packet(4, 2, third)[:3])
        cut = stimulus.frame(valid=0x7F)
        stimulus.idle(4)
        model = BfcModel()
        outputs = model.run(stimulus.rows[:after_header])
        base = 18 * 4 + 12
        self.assertEqual(model.raw[1][base:base + 6], pack_raw_words(first)[:3] + [None] * 3)
        outputs += model.run(stimulus.rows[after_header:])
        self.assertEqual(model.raw[1][base:base + 6], pack_raw_words(third)[:1] + pack_raw_words(second)[1:])
        ends = [(d["words"], d["reason"]) for _, d in events(model, "packet_end")]
        self.assertEqual(ends, [(3, "header"), (6, "complete"), (1, "cut")])
        reasons = [d["reasons"] for _, d in events(model, "error")]
        self.assertEqual(reasons, [["header_in_packet", "beam_range"], ["partial_frame", "packet_cut"]])
        self.assertEqual(cycles_where(outputs, "out_err")[-1], cut + 10)

    def test_reset_between_beats(self):
        for low_at, beats in ((23, (0, 0)), (24, (1, 0)), (25, (1, 1))):
            stimulus = Stimulus()
            marker = stimulus.frame(marker=True)
            c0 = stimulus.frame()
            stimulus.idle(c0 + low_at - stimulus.now)
            stimulus.reset(1)
            stimulus.idle(20)
            model, outputs = run(stimulus, beams=3)
            self.assertEqual((outputs[c0 + 25].out_valid, outputs[c0 + 26].out_valid), beats, low_at)
            self.assertEqual(cycles_where(outputs, "out_sym"), [marker + 25])
            lost = [d["beats"] for _, d in events(model, "lost")]
            self.assertEqual(lost, {23: [["A", "B"]], 24: [["B"]], 25: []}[low_at])


class ThreeBeamMergeTest(unittest.TestCase):
    def test_first_frame_with_new_weights(self):
        for enables in (7, 1):
            rng = random.Random(14)
            stimulus, weights, coupling, gains = configured(rng, mode=(mode_word(enables, 1),), beams=3)
            marker = stimulus.frame(random_samples(rng), marker=True)
            samples = [random_samples(rng) for _ in range(41)]
            starts = [stimulus.frame(s) for s in samples]
            stimulus.idle(30)
            model, outputs = run(stimulus, beams=3)
            weff = merge_weights(weights[0], coupling, gains)
            for n, (c0, beat_samples) in enumerate(zip(starts, samples), 1):
                expected = expected_beats(weff, beat_samples, enables) if n >= 39 else (0, 0)
                self.assertEqual(beats_at(outputs, c0), expected, n)
                self.assertEqual((outputs[c0 + 25].out_valid, outputs[c0 + 26].out_valid), (1, 1))
            beat_a, beat_b = beats_at(outputs, starts[38])
            self.assertNotEqual(beat_a & 0xFFFFFFFF, 0)
            self.assertEqual((beat_a >> 32 != 0, beat_b != 0), (enables == 7, enables == 7))
            self.assertEqual((outputs[marker + 25].out_sym, outputs[marker + 26].out_sym), (1, 0))

            done, swap = events(model, "merge_done")[-1], events(model, "swap")[-1]
            self.assertEqual((done[0], done[1]["swap_cycle"]), (marker + 352, marker + 352))
            self.assertEqual(events(model, "row8_load")[-1], (marker + 354, {"bank": swap[1]["bank_sel"]}))
            handover = [c for c, d in events(model, "handover") if d["new_weights"]][-1]
            self.assertEqual((handover, starts[38]), (marker + 359, marker + 9 * 39))

    def test_marker_at_end_of_merge(self):
        for offset in (352, 353):
            rng = random.Random(15)
            stimulus, weights, coupling, gains = configured(rng, symbols=2, beams=3)
            first = stimulus.frame(random_samples(rng), marker=True)
            for _ in range(38):
                stimulus.frame(random_samples(rng))
            stimulus.idle(first + offset - 1 - stimulus.now)
            second = stimulus.frame(random_samples(rng), marker=True)
            samples = [random_samples(rng) for _ in range(40)]
            starts = [stimulus.frame(s) for s in samples]
            stimulus.idle(30)
            model, outputs = run(stimulus, beams=3)
            self.assertEqual(second + 1, first + offset)

            dones = [d["marker_cycle"] for _, d in events(model, "merge_done")]
            loads = [cycle for cycle, _ in events(model, "row8_load")]
            errors = [c for c in cycles_where(outputs, "out_err") if c > first]
            old = merge_weights(weights[0], coupling, gains)
            new = merge_weights(weights[1], coupling, gains)
            if offset == 352:
                self.assertEqual(errors, [second + 3])
                self.assertEqual(events(model, "merge_restart")[-1][0], second + 1)
                self.assertNotIn(first, dones)
                self.assertNotIn(first + 354, loads)
            else:
                self.assertEqual(errors, [])
                self.assertEqual(dones[-2:], [first, second])
                self.assertIn(first + 354, loads)
            self.assertEqual(loads[-1], second + 354)
            self.assertEqual(dones[-1], second)
            for n, (c0, beat_samples) in enumerate(zip(starts, samples), 1):
                if n >= 39:
                    expected = expected_beats(new, beat_samples)
                elif offset == 353:
                    expected = expected_beats(old, beat_samples)
                else:
                    expected = (0, 0)
                self.assertEqual(beats_at(outputs, c0), expected, (offset, n))

    def test_row8_register_follows_every_swap(self):
        rng = random.Random(18)
        stimulus, weights, coupling, gains = configured(rng, symbols=3, beams=3)
        markers = []
        samples = []
        starts = []
        for _ in range(3):
            markers.append(stimulus.frame(random_samples(rng), marker=True))
            for _ in range(39):
                samples.append(random_samples(rng))
                starts.append(stimulus.frame(samples[-1]))
        stimulus.idle(30)
        model, outputs = run(stimulus, beams=3)
        loads = events(model, "row8_load")[-3:]
        self.assertEqual(loads, [(m + 354, {"bank": bank}) for m, bank in zip(markers, (0, 1, 0))])
        for symbol in range(3):
            weff = merge_weights(weights[symbol], coupling, gains)
            n = 39 * symbol + 38
            self.assertEqual(starts[n], markers[symbol] + 9 * 39)
            self.assertEqual(beats_at(outputs, starts[n]), expected_beats(weff, samples[n]))
        beam2 = [merge_weights(weights[symbol], coupling, gains)[2][8:] for symbol in (0, 2)]
        self.assertNotEqual(beam2[0], beam2[1])

    def test_shadow_writes_of_a_restarted_merge(self):
        rng = random.Random(19)
        stimulus, weights, coupling, gains = configured(rng, symbols=2, beams=3)
        first = stimulus.frame(random_samples(rng), marker=True)
        for _ in range(19):
            stimulus.frame(random_samples(rng))
        second = stimulus.frame(random_samples(rng), marker=True)
        for _ in range(39):
            stimulus.frame(random_samples(rng))
        stimulus.idle(30)
        model, _ = run(stimulus, beams=3)

        writes = events(model, "shadow_write")
        self.assertNotIn(first, [details["marker_cycle"] for _, details in writes])
        last = [(cycle, details) for cycle, details in writes if details["marker_cycle"] == second]
        swap = events(model, "swap")[-1]
        self.assertEqual([details["row"] for _, details in last], list(range(9)))
        self.assertEqual({cycle for cycle, _ in last}, {second + 352})
        self.assertEqual({details["bank"] for _, details in last}, {swap[1]["bank_sel"]})
        rows = pack_bank_rows(merge_weights(weights[1], coupling, gains))
        self.assertEqual([details["words"] for _, details in last], [(rows[0][k], rows[1][k]) for k in range(9)])
        self.assertEqual({unknown for _, details in last for _, unknown in details["words"]}, {0})

    def test_merge_extremes(self):
        extreme = (-32768, -32768)
        raw = [[MOST_NEGATIVE_WEIGHT] * 16, [(2047, 2047)] * 16,
               [(-2048, 2047) if i % 2 else (2047, -2048) for i in range(16)]]
        coupling = [[(16384 if i == j else 0, 0) if j < 8 else extreme for j in range(16)] for i in range(16)]
        gains = [(32767, 0), (0, 32767), (-32768, 0), (0, -32768)] * 4
        weff = merge_weights(raw, coupling, gains)
        for beam in range(3):
            self.assertEqual({part for weight in weff[beam][:8] for part in weight}, {-2048, 2047})
        self.assertEqual(weff[2][8:12], [(0, 64), (-64, 0), (0, -64), (64, 0)])

        rng = random.Random(16)
        stimulus, _, _, _ = loaded(random_samples(rng), [raw], coupling, gains, (mode_word(7, 1),))
        marker = stimulus.frame(random_samples(rng), marker=True)
        samples = [[(-32768, 32767) if k % 3 else (32767, -32768) for k in range(16)], [MOST_NEGATIVE_VALUE] * 16]
        for _ in range(38):
            stimulus.frame()
        starts = [stimulus.frame(s) for s in samples]
        stimulus.idle(30)
        model, outputs = run(stimulus, beams=3)
        self.assertEqual(starts[0], marker + 9 * 39)
        self.assertEqual(model.banks[model.bank_sel], weff)
        for c0, beat_samples in zip(starts, samples):
            self.assertEqual(beats_at(outputs, c0), expected_beats(weff, beat_samples))
        self.assertIn(0x7FFF, [beats_at(outputs, c0)[1] & 0xFFFF for c0 in starts])

    def test_torn_weight_across_committing_marker(self):
        rng = random.Random(17)
        old = random_weights(rng, beams=3)
        new = [(-1000 - k, 900 + k) for k in range(16)]
        old[0][2] = (300, -300)
        coupling = random_coupling(rng)
        gains = random_gains(rng)
        packet = raw_packet(0, 0, new)
        stimulus, _, _, _ = loaded(random_samples(rng), [old], coupling, gains, (mode_word(7, 1),) + tuple(packet[:3]))
        marker = stimulus.frame(random_samples(rng), marker=True, slot8=packet[3])
        samples = [random_samples(rng) for _ in range(40)]
        starts = [stimulus.frame(s, slot8=packet[4 + n] if n < 5 else None) for n, s in enumerate(samples)]
        stimulus.idle(30)
        model, outputs = run(stimulus, beams=3)

        seen = [unpack_raw_words(pack_raw_words(new)[:1] + pack_raw_words(old[0])[1:])] + old[1:]
        torn = seen[0][2]
        self.assertEqual(seen[0][:2], new[:2])
        self.assertEqual(seen[0][3:], old[0][3:])
        self.assertEqual(torn, (new[2][0], (old[0][2][1] & ~0xF | new[2][1] & 0xF)))
        self.assertNotIn(torn, (new[2], old[0][2]))
        self.assertEqual(model.raw[1][:6], pack_raw_words(new))

        weff = merge_weights(seen, coupling, gains)
        self.assertEqual(model.banks[model.bank_sel], weff)
        self.assertEqual(starts[38], marker + 9 * 39)
        self.assertEqual(beats_at(outputs, starts[38]), expected_beats(weff, samples[38]))

if __name__ == "__main__":
    unittest.main()
