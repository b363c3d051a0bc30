from collections import deque, namedtuple

ANTENNAS = 16
SYMBOLS = 14
BEATS = 8
RAW_WORDS = 256
MASK64 = (1 << 64) - 1

LATENCY = 25
MERGE_DONE_OFFSET = {2: 320, 3: 352}
MERGE_REQUEST_COUNT = {2: 256, 3: 274}
RAW_PRELOAD = 18
STORE_WORDS_PER_BEAM = 6

Outputs = namedtuple("Outputs", "out_valid out_sym out_err out_data")


class UnknownValue(Exception):
    """An enabled output or a used merge result depends on memory never written."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(value, shift):
    """Drop `shift` fraction bits of a signed integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def pack_complex(value, bits):
    re, im = value
    mask = (1 << bits) - 1
    return ((im & mask) << bits) | (re & mask)


def unpack_complex(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


def pack_weight(weight):
    return pack_complex(weight, 12)


def unpack_weight(word):
    return unpack_complex(word, 12)


def pack_value(value):
    return pack_complex(value, 16)


def unpack_value(word):
    return unpack_complex(word, 16)


# packet builders

def header(packet_type, fields=0):
    return (1 << 63) | ((packet_type & 7) << 60) | fields


def raw_header(symbol, beam):
    return header(1, ((symbol & 15) << 56) | ((beam & 3) << 52))


def coupling_header(row):
    return header(2, (row & 15) << 56)


def gains_header():
    return header(3)


def mode_word(enables, commit):
    return header(4, ((1 if commit else 0) << 8) | (enables & 0xFF))


def invalid_header(packet_type):
    return header(packet_type)


def raw_payload(weights_of_beam, m):
    """Word m of one beam's 16 weights: weight 2m+1 in [55:32], 2m in [23:0]."""
    return (pack_weight(weights_of_beam[2 * m + 1]) << 32) | pack_weight(weights_of_beam[2 * m])


def raw_packet(symbol, beam, weights_of_beam):
    """Header and eight payload words of a type 1 packet."""
    return [raw_header(symbol, beam)] + [raw_payload(weights_of_beam, m) for m in range(8)]


def coupling_payload(c):
    return pack_value(c)


def gain_payload(g):
    return pack_value(g)


def sample_beat(x_even, x_odd):
    return (pack_value(x_odd) << 32) | pack_value(x_even)


def frame_beats(samples):
    """The eight sample beats that carry antennas 0 to 15."""
    return [sample_beat(samples[2 * k], samples[2 * k + 1]) for k in range(BEATS)]


def beat_samples(beats):
    samples = []
    for word in beats:
        samples.append(unpack_value(word))
        samples.append(unpack_value(word >> 32))
    return samples


def output_word(beam_values):
    word = 0
    for beam, value in enumerate(beam_values):
        word |= pack_value(value) << (32 * beam)
    return word


def unpack_output(word, beams=2):
    return [unpack_value(word >> (32 * beam)) for beam in range(beams)]


def stimulus_word(rst_n, in_valid, in_sym, in_data):
    """68-bit stimulus line value {0, rst_n, in_valid, in_sym, in_data}."""
    return (int(bool(rst_n)) << 66) | (int(bool(in_valid)) << 65) | (int(bool(in_sym)) << 64) | (in_data & MASK64)


def expected_word(outputs):
    """68-bit expectation line value {known, out_valid, out_sym, out_err, out_data}."""
    known = outputs.out_data is not None
    data = outputs.out_data if known else 0
    return (int(known) << 67) | (outputs.out_valid << 66) | (outputs.out_sym << 65) | (outputs.out_err << 64) | data


# arithmetic

def lane_half_sum(weights, samples):
    """Exact sum of eight complex products w x, 32 bits each for re and im."""
    re = 0
    im = 0
    for (wr, wi), (xr, xi) in zip(weights, samples):
        re += wr * xr - wi * xi
        im += wr * xi + wi * xr
    return re, im


def beam_output(weights, samples):
    """One beam over 16 antennas: half-sums added, 11 bits dropped, 16-bit result."""
    low = lane_half_sum(weights[:8], samples[:8])
    high = lane_half_sum(weights[8:], samples[8:])
    re = saturate(round_half_even(low[0] + high[0], 11), 16)
    im = saturate(round_half_even(low[1] + high[1], 11), 16)
    return re, im


def merge_column(raw_column, coupling_column, gain):
    """weff of one beam and column j from w[i], C[i][j] (i = 0 to 15) and g[j]; None if unknown."""
    if gain is None:
        return None
    tr = 0
    ti = 0
    for weight, coupling in zip(raw_column, coupling_column):
        if weight is None or coupling is None:
            return None
        wr, wi = weight
        cr, ci = coupling
        tr += wr * cr - wi * ci
        ti += wr * ci + wi * cr
    gr, gi = gain
    er = tr * gr - ti * gi
    ei = tr * gi + ti * gr
    return saturate(round_half_even(er, 28), 12), saturate(round_half_even(ei, 28), 12)


def merge_weights(raw_w, coupling, gains):
    """weff[b][j] for raw weights w[b][i], coupling C[i][j] and gains g[j]."""
    return [[merge_column(raw_w[beam], [coupling[i][j] for i in range(ANTENNAS)], gains[j])
             for j in range(ANTENNAS)]
            for beam in range(len(raw_w))]


# store and bank layouts at three beams

def pack_raw_words(weights_of_beam):
    """R_b = {w[15], ..., w[0]} cut into its six store words, word a = R_b[64a+63:64a]."""
    vector = 0
    for antenna, weight in enumerate(weights_of_beam):
        vector |= pack_weight(weight) << (24 * antenna)
    return [(vector >> (64 * a)) & MASK64 for a in range(STORE_WORDS_PER_BEAM)]


def unpack_raw_words(words):
    """The 16 weights of R_b from its store words; a weight with bits in an unwritten word is None."""
    vector = 0
    unknown = 0
    for a, word in enumerate(words):
        if word is None:
            unknown |= MASK64 << (64 * a)
        else:
            vector |= word << (64 * a)
    return [None if (unknown >> (24 * antenna)) & 0xFFFFFF else unpack_weight(vector >> (24 * antenna))
            for antenna in range(ANTENNAS)]


def bank_fields(beams):
    """(macro, row, low bit, width, beam, antenna, weight bit) of every weight field in a bank."""
    fields = []
    for k in range(BEATS):
        for macro in (0, 1):
            fields.append((macro, k, 0, 24, macro, k, 0))
            fields.append((macro, k, 32, 24, macro, 8 + k, 0))
        if beams == 3:
            fields += [(0, k, 24, 8, 2, k, 0), (0, k, 56, 8, 2, k, 8), (1, k, 24, 8, 2, k, 16),
                       (1, k, 56, 8, 2, 8 + k, 0), (k // 4, 8, 16 * (k % 4), 16, 2, 8 + k, 8)]
    return fields


BANK_FIELDS = {beams: bank_fields(beams) for beams in (2, 3)}
BANK_ROWS = {2: 8, 3: 9}


def pack_bank_rows(weights):
    """Rows of macros _a and _b for the effective weights of two or three beams.

    Each row is a (value, unknown) pair of 64-bit integers; bits of a weight
    that is None are set in unknown. Unused bits are written as 0.
    """
    beams = len(weights)
    rows = [[[0, 0] for _ in range(BANK_ROWS[beams])] for _ in range(2)]
    for macro, row, low, width, beam, antenna, bit in BANK_FIELDS[beams]:
        mask = (1 << width) - 1
        weight = weights[beam][antenna]
        if weight is None:
            rows[macro][row][1] |= mask << low
        else:
            rows[macro][row][0] |= ((pack_weight(weight) >> bit) & mask) << low
    return [[tuple(row) for row in macro_rows] for macro_rows in rows]


def unpack_bank_rows(rows, beams):
    """Weights w[b][antenna] from the rows of _a and _b; None where a bit is unknown."""
    values = [[0] * ANTENNAS for _ in range(beams)]
    unknown = [[0] * ANTENNAS for _ in range(beams)]
    for macro, row, low, width, beam, antenna, bit in BANK_FIELDS[beams]:
        mask = (1 << width) - 1
        value, row_unknown = rows[macro][row]
        values[beam][antenna] |= ((value >> low) & mask) << bit
        unknown[beam][antenna] |= ((row_unknown >> low) & mask) << bit
    return [[None if unknown[beam][antenna] else unpack_weight(values[beam][antenna])
             for antenna in range(ANTENNAS)]
            for beam in range(beams)]


def unknown_rows(beams):
    return [[(0, MASK64)] * BANK_ROWS[beams] for _ in range(2)]


# merge read schedule

def merge_column_of(jo):
    return jo // 2 if jo % 2 == 0 else 8 + jo // 2


def merge_request_offset(n):
    """Cycles from the marker's input-register cycle to the cycle that issues read n."""
    return 9 * ((n + 1) // 8) + (n + 1) % 8


MERGE_REQUESTS = {beams: {merge_request_offset(n): n for n in range(count)}
                  for beams, count in MERGE_REQUEST_COUNT.items()}


class _Merge:
    def __init__(self, start, symbol, raw_sel, beams):
        self.start = start
        self.marker_cycle = start - 1
        self.done_cycle = self.marker_cycle + MERGE_DONE_OFFSET[beams]
        self.symbol = symbol
        self.raw_sel = raw_sel
        self.weights = [[[None] * ANTENNAS for _ in range(2)] for _ in range(ANTENNAS)]
        self.preload = [None] * RAW_PRELOAD
        self.coupling = [[None] * ANTENNAS for _ in range(ANTENNAS)]
        self.gains = [None] * ANTENNAS


class _Packet:
    __slots__ = ("kind", "store", "base", "index", "length", "carry", "carry_bits", "written")

    def __init__(self, kind, store, base, length):
        self.kind = kind
        self.store = store
        self.base = base
        self.index = 0
        self.length = length
        self.carry = 0
        self.carry_bits = 0
        self.written = 0


class _Frame:
    __slots__ = ("c0", "beats", "sym", "enables", "bank", "rows", "high", "new_weights")

    def __init__(self, c0, beats, sym, enables, bank, rows, new_weights):
        self.c0 = c0
        self.beats = beats
        self.sym = sym
        self.enables = enables
        self.bank = bank
        self.rows = rows
        self.high = [(0, 0xFFFF)] * BEATS
        self.new_weights = new_weights


class BfcModel:
    """Cycle-exact model of the block at its pins.

    step() takes the pin values of one cycle and returns the registered
    outputs visible in that cycle. log holds (cycle, kind, details) entries,
    where cycle is the cycle in which the input register holds the word
    concerned (pin cycle + 1), the done cycle for merge_done and swap, the
    load cycle for row8_load, and the output cycle for output (the frame's
    beat with beams 0 and 1) and output_b (the second beat, beam 2, at
    three beams). A merge that swaps also logs one shadow_write for each row
    of the shadow bank, in the order of the writes, at its done cycle. Each
    of these writes has its access after the merge's marker and at or before
    that cycle. An abandoned merge logs none, since the rows it wrote are
    not defined.
    """

    def __init__(self, beams=3):
        if beams not in (2, 3):
            raise ValueError("BEAMS must be 2 or 3")
        self.beams = beams
        self.cycle = 0
        self.log = []

        self.raw = [[None] * RAW_WORDS, [None] * RAW_WORDS]
        self.cinv = [None] * RAW_WORDS
        self.gains = [None] * ANTENNAS
        self.banks = [[[None] * ANTENNAS for _ in range(beams)] for _ in range(2)]
        self.rows = [unknown_rows(beams), unknown_rows(beams)]
        self.extra = [(0, (1 << 128) - 1), (0, (1 << 128) - 1)]
        self.out_data = None
        self.swaps = 0

        self._schedule = MERGE_REQUESTS[beams]
        self._rst_q = True
        self._beat_valid = 0
        self._beat_sym = 0
        self._beat_data = 0
        self._in_reset = False
        self._pending_outputs = deque()
        self._pending_errors = deque()
        self._second_beat = None
        self._extra_load = None
        self._clear_control()

    def _clear_control(self):
        self.count = 0
        self.aligned = False
        self._slots_valid = 0
        self._beats = [0] * BEATS
        self._frame_sym = 0
        self._packet = None
        self.mode_en = 0
        self.commit_pending = False
        self.raw_sel = 0
        self.next_symbol = 0
        self.en_pending = 0
        self.en_active = 0
        self.bank_sel = 0
        self.merge = None
        self._last_set = self.swaps

    def step(self, rst_n, in_valid, in_sym, in_data):
        now = self.cycle

        out_valid = 0
        out_sym = 0
        if self._second_beat is not None and self._second_beat[0] == now:
            _, c0, self.out_data = self._second_beat
            self._second_beat = None
            out_valid = 1
            self.log.append((now, "output_b", {"c0": c0, "data": self.out_data}))
        elif self._pending_outputs and self._pending_outputs[0].c0 + LATENCY == now:
            frame = self._pending_outputs.popleft()
            self.out_data, second = self._compute(frame)
            out_valid = 1
            out_sym = frame.sym
            if second is not None:
                self._second_beat = (now + 1, frame.c0, second)
            self.log.append((now, "output", {"c0": frame.c0, "sym": frame.sym, "enables": frame.enables,
                                             "new_weights": frame.new_weights, "data": self.out_data}))
        out_err = 0
        if self._pending_errors and self._pending_errors[0] == now:
            self._pending_errors.popleft()
            out_err = 1
        outputs = Outputs(out_valid, out_sym, out_err, self.out_data)

        # beam 2 high parts at the lane weight registers
        if self.beams == 3:
            for frame in self._pending_outputs:
                k = now - frame.c0 - 11
                if 0 <= k < BEATS:
                    value, unknown = self.extra[frame.bank]
                    frame.high[k] = ((value >> (16 * k)) & 0xFFFF, (unknown >> (16 * k)) & 0xFFFF)

        if self._rst_q:
            self._reset(now)
        else:
            self._in_reset = False
            self._process(now)

        if self._extra_load is not None and self._extra_load[0] == now:
            _, bank, self.extra[bank] = self._extra_load
            self._extra_load = None
            self.log.append((now, "row8_load", {"bank": bank}))

        rst_n = 1 if rst_n else 0
        self._rst_q = not rst_n
        self._beat_valid = 1 if (in_valid and rst_n) else 0
        self._beat_sym = 1 if (in_valid and in_sym and rst_n) else 0
        self._beat_data = in_data & MASK64
        self.cycle = now + 1
        return outputs

    def run(self, stimulus):
        return [self.step(*row) for row in stimulus]

    # reset

    def _reset(self, now):
        if not self._in_reset:
            self.log.append((now, "reset", {}))
        self._in_reset = True
        lost = ["A", "B"] if self.beams == 3 else ["A"]
        for frame in self._pending_outputs:
            self.log.append((now, "lost", {"c0": frame.c0, "beats": lost}))
        self._pending_outputs.clear()
        if self._second_beat is not None:
            self.log.append((now, "lost", {"c0": self._second_beat[1], "beats": ["B"]}))
            self._second_beat = None
        self._pending_errors.clear()
        if self.merge is not None:
            self._abort_merge(now, "reset")
        if self._packet is not None:
            self._end_packet(now, "reset")
        self._clear_control()

    def _abort_merge(self, now, reason):
        # rows already written by the abandoned merge are not defined
        shadow = 1 - self.bank_sel
        self.banks[shadow] = [[None] * ANTENNAS for _ in range(self.beams)]
        self.rows[shadow] = unknown_rows(self.beams)
        self.log.append((now, "merge_abort", {"marker_cycle": self.merge.marker_cycle, "reason": reason}))
        self.merge = None

    # one input-register cycle

    def _process(self, now):
        errors = []
        valid = self._beat_valid
        data = self._beat_data
        marker = valid and self._beat_sym
        merge = self.merge

        if merge is not None:
            self._merge_read(now, merge)

        count = self.count
        slot = 0 if marker else count
        self.count = 0 if slot == 8 else slot + 1

        if marker:
            self._marker(now, count, data, errors)
        elif self.aligned:
            if slot < 8:
                if slot == 0:
                    self._slots_valid = 0
                    self._frame_sym = 0
                if valid:
                    self._slots_valid |= 1 << slot
                    self._beats[slot] = data
                if slot == 7:
                    self._judge(now, errors)
            elif valid:
                self._decode(now, data, errors)

        if merge is not None and merge is self.merge and now == merge.done_cycle:
            self._merge_done(now, merge)

        if errors:
            self._pending_errors.append(now + 2)
            self.log.append((now, "error", {"reasons": errors}))

    def _marker(self, now, count, data, errors):
        self.log.append((now, "marker", {"pin_cycle": now - 1, "count": count, "aligned": self.aligned}))
        if self.aligned and 1 <= count <= 7:
            discarded = bool(self._slots_valid & ((1 << count) - 1))
            self.log.append((now, "realign", {"count": count, "discarded": discarded}))
            if discarded:
                errors.append("misaligned_marker")
        self.aligned = True
        self._slots_valid = 1
        self._beats[0] = data
        self._frame_sym = 1

        restart = self.merge is not None
        if restart:
            errors.append("marker_in_merge")
            self._abort_merge(now, "marker")
        if self.commit_pending:
            self.raw_sel ^= 1
            symbol = 0
            self.next_symbol = 1
            self.commit_pending = False
        else:
            symbol = self.next_symbol
            self.next_symbol = 0 if symbol == SYMBOLS - 1 else symbol + 1
        self.en_pending = self.mode_en
        self.merge = _Merge(now, symbol, self.raw_sel, self.beams)
        self.log.append((now, "merge_restart" if restart else "merge_start",
                         {"marker_cycle": now - 1, "symbol": symbol, "raw_sel": self.raw_sel,
                          "enables": self.en_pending}))

    def _judge(self, now, errors):
        c0 = now - 8
        if self._slots_valid == 0xFF:
            new_weights = self.swaps != self._last_set
            self._last_set = self.swaps
            frame = _Frame(c0, list(self._beats), self._frame_sym, self.en_active, self.bank_sel,
                           self.rows[self.bank_sel], new_weights)
            self._pending_outputs.append(frame)
            self.log.append((now, "handover", {"c0": c0, "sym": self._frame_sym, "bank": self.bank_sel,
                                               "enables": self.en_active, "new_weights": new_weights}))
        elif self._slots_valid == 0:
            self.log.append((now, "idle", {"c0": c0}))
        else:
            errors.append("partial_frame")
            self.aligned = False
            self.log.append((now, "partial", {"c0": c0, "valid": self._slots_valid}))
            if self._packet is not None:
                errors.append("packet_cut")
                self._end_packet(now, "cut")

    def _compute(self, frame):
        """Beat A and, at three beams, beat B of a frame from the rows and row-8 slices it read."""
        rows = frame.rows
        if self.beams == 3:
            row8 = [tuple(sum(frame.high[4 * macro + k][part] << (16 * k) for k in range(4)) for part in (0, 1))
                    for macro in (0, 1)]
            rows = [rows[macro][:BEATS] + [row8[macro]] for macro in (0, 1)]
        weights = unpack_bank_rows(rows, self.beams)
        samples = beat_samples(frame.beats)
        values = []
        for beam in range(self.beams):
            if frame.enables >> beam & 1:
                if any(weight is None for weight in weights[beam]):
                    raise UnknownValue(f"beam {beam} of the frame from cycle {frame.c0} uses unknown weights")
                values.append(beam_output(weights[beam], samples))
            else:
                values.append((0, 0))
        second = pack_value(values[2]) if self.beams == 3 else None
        return output_word(values[:2]), second

    # configuration decoder

    def _decode(self, now, word, errors):
        if word >> 63:
            if self._packet is not None:
                errors.append("header_in_packet")
                self._end_packet(now, "header")
            packet_type = (word >> 60) & 7
            field = (word >> 56) & 15
            if packet_type == 1:
                beam = (word >> 52) & 3
                if field > SYMBOLS - 1:
                    errors.append("symbol_range")
                if beam > self.beams - 1:
                    errors.append("beam_range")
                if field <= SYMBOLS - 1 and beam <= self.beams - 1:
                    store = 1 - self.raw_sel
                    if self.beams == 3:
                        base = RAW_PRELOAD * field + STORE_WORDS_PER_BEAM * beam
                    else:
                        base = 16 * field + 8 * beam
                    self._packet = _Packet("raw", store, base, 8)
                    self.log.append((now, "packet", {"type": 1, "symbol": field, "beam": beam, "store": store}))
            elif packet_type == 2:
                self._packet = _Packet("cinv", None, 16 * field, 16)
                self.log.append((now, "packet", {"type": 2, "row": field}))
            elif packet_type == 3:
                self._packet = _Packet("gain", None, 0, 16)
                self.log.append((now, "packet", {"type": 3}))
            elif packet_type == 4:
                self.mode_en = word & ((1 << self.beams) - 1)
                commit = (word >> 8) & 1
                if commit:
                    self.commit_pending = True
                self.log.append((now, "packet", {"type": 4, "enables": self.mode_en, "commit": commit}))
            else:
                errors.append("header_type")
            return

        packet = self._packet
        if packet is None:
            return
        index = packet.index
        if packet.kind == "raw" and self.beams == 3:
            self._repack(now, packet, word)
        elif packet.kind == "raw":
            self._write(now, packet, packet.base + index, word & MASK64)
        else:
            self._write(now, packet, packet.base + index, unpack_value(word))
        packet.index = index + 1
        if packet.index == packet.length:
            self._end_packet(now, "complete")

    def _repack(self, now, packet, word):
        pair = (((word >> 32) & 0xFFFFFF) << 24) | (word & 0xFFFFFF)
        packet.carry |= pair << packet.carry_bits
        packet.carry_bits += 48
        if packet.carry_bits >= 64:
            self._write(now, packet, packet.base + packet.written, packet.carry & MASK64)
            packet.carry >>= 64
            packet.carry_bits -= 64

    def _write(self, now, packet, address, value):
        kind = packet.kind
        if kind == "raw":
            self.raw[packet.store][address] = value
            store = f"raw{packet.store}"
        elif kind == "cinv":
            self.cinv[address] = value
            store = "cinv"
        else:
            self.gains[address] = value
            store = "gain"
        packet.written += 1
        self.log.append((now, "write", {"store": store, "address": address, "payload": packet.index}))

    def _end_packet(self, now, reason):
        packet = self._packet
        self.log.append((now, "packet_end", {"kind": packet.kind, "words": packet.written, "reason": reason}))
        self._packet = None

    # merge engine

    def _merge_read(self, now, merge):
        n = self._schedule.get(now - merge.start)
        if n is None:
            return
        if self.beams == 3:
            if n < RAW_PRELOAD:
                merge.preload[n] = self.raw[merge.raw_sel][RAW_PRELOAD * merge.symbol + n]
                return
            n -= RAW_PRELOAD
        i = n & 15
        j = merge_column_of(n >> 4)
        merge.coupling[j][i] = self.cinv[16 * i + j]
        if self.beams == 2:
            beam = i & 1
            pair = i >> 1
            word = self.raw[merge.raw_sel][16 * merge.symbol + 8 * beam + pair]
            column = merge.weights[j][beam]
            if word is None:
                column[2 * pair] = None
                column[2 * pair + 1] = None
            else:
                column[2 * pair] = unpack_weight(word)
                column[2 * pair + 1] = unpack_weight(word >> 32)
        if i == 15:
            merge.gains[j] = self.gains[j]

    def _merge_done(self, now, merge):
        shadow = 1 - self.bank_sel
        if self.beams == 3:
            raw = [unpack_raw_words(merge.preload[STORE_WORDS_PER_BEAM * beam:STORE_WORDS_PER_BEAM * (beam + 1)])
                   for beam in range(3)]
            weights = [[raw[beam]] * ANTENNAS for beam in range(3)]
        else:
            weights = [[merge.weights[j][beam] for j in range(ANTENNAS)] for beam in range(2)]
        self.banks[shadow] = [[merge_column(weights[beam][j], merge.coupling[j], merge.gains[j])
                               for j in range(ANTENNAS)]
                              for beam in range(self.beams)]
        self.rows[shadow] = pack_bank_rows(self.banks[shadow])
        for row in range(BANK_ROWS[self.beams]):
            self.log.append((now, "shadow_write", {"marker_cycle": merge.marker_cycle, "bank": shadow, "row": row,
                                                   "words": (self.rows[shadow][0][row], self.rows[shadow][1][row])}))
        self.bank_sel = shadow
        self.en_active = self.en_pending
        self.swaps += 1
        self.merge = None
        self.log.append((now, "merge_done", {"marker_cycle": merge.marker_cycle, "swap_cycle": now,
                                             "symbol": merge.symbol, "raw_sel": merge.raw_sel}))
        self.log.append((now, "swap", {"bank_sel": shadow, "en_active": self.en_active}))
        if self.beams == 3:
            # the new active bank's row 8 reaches its register two cycles after the swap
            row8 = self.rows[shadow]
            value = (row8[1][8][0] << 64) | row8[0][8][0]
            unknown = (row8[1][8][1] << 64) | row8[0][8][1]
            self._extra_load = (now + 2, shadow, (value, unknown))
