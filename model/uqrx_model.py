"""Bit-level reference model of the uqrx receiver."""

import math

import numpy as np

REGISTER_COUNT = 21
SEARCH_DELAY = 6
BINS = 4
ENERGY_MAX = (1 << 32) - 1
MASK32 = (1 << 32) - 1
SYNC = 0xA


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def shift_toward_zero(value, shift):
    """Arithmetic right shift rounded towards zero, written >>/ in the specification."""
    return -(-value >> shift) if value < 0 else value >> shift


def parity(value):
    return bin(value).count("1") & 1


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


# Sine table and rotation

SINE = [round_half_away(127 * math.sin(2 * math.pi * k / 256)) for k in range(256)]
COSINE = [round_half_away(127 * math.cos(2 * math.pi * k / 256)) for k in range(256)]


def rotate(xi, xq, k):
    """Rotate a sample by table entry k, as the carrier derotator and the bins do."""
    yi = saturate((xi * COSINE[k] + xq * SINE[k]) >> 7, 10)
    yq = saturate((xq * COSINE[k] - xi * SINE[k]) >> 7, 10)
    return yi, yq


def rotate_array(xi, xq, k):
    cosine = np.asarray(COSINE, dtype=np.int64)[k]
    sine = np.asarray(SINE, dtype=np.int64)[k]
    yi = np.clip((xi * cosine + xq * sine) >> 7, -512, 511)
    yq = np.clip((xq * cosine - xi * sine) >> 7, -512, 511)
    return yi, yq


# Numerically controlled oscillator

class Nco:
    """32-bit phase accumulator split in two 16-bit halves with a registered carry."""

    def __init__(self):
        self.low = 0
        self.high = 0
        self.carry = 0

    def step(self, word):
        word &= MASK32
        low_sum = self.low + (word & 0xFFFF)
        high_sum = self.high + (word >> 16) + self.carry
        self.low = low_sum & 0xFFFF
        self.high = high_sum & 0xFFFF
        self.carry = low_sum >> 16
        return high_sum >> 16

    @property
    def index(self):
        return self.high >> 8


def nco_sequence(word, count):
    """Upper halves and overflow strobes of an NCO started at 0, for steps 0 to count - 1.

    The upper half before step n is n * W[31:16] plus the carries of the first n - 1
    low additions, since each carry reaches the upper half one step late.
    """
    word &= MASK32
    steps = np.arange(count + 1, dtype=np.int64)
    word_low = word & 0xFFFF
    word_high = word >> 16
    carries = np.where(steps > 0, ((steps - 1) * word_low) >> 16, 0)
    upper = steps * word_high + carries
    strobes = (upper[1:] >> 16) - (upper[:-1] >> 16)
    return upper[:-1] & 0xFFFF, strobes.astype(bool)


# Code generator

class CodeGenerator:
    """Two 18-bit Fibonacci registers with reload at code_length."""

    def __init__(self, taps_a, taps_b, gold, seed_a, seed_b, length):
        self.taps_a = taps_a & 0x3FFFF
        self.taps_b = taps_b & 0x3FFFF
        self.gold = bool(gold)
        self.seed_a = seed_a & 0x3FFFF
        self.seed_b = seed_b & 0x3FFFF
        self.length = max(1, length & 0x3FFFF)
        self.reload()

    def reload(self):
        self.a = self.seed_a
        self.b = self.seed_b
        self.index = 0

    def chip(self):
        return (self.a & 1) ^ ((self.b & 1) if self.gold else 0)

    def step(self):
        if self.index == self.length - 1:
            self.reload()
            return
        self.a = (parity(self.a & self.taps_a) << 17) | (self.a >> 1)
        self.b = (parity(self.b & self.taps_b) << 17) | (self.b >> 1)
        self.index += 1

    def chips(self, count):
        values = []
        for _ in range(count):
            values.append(self.chip())
            self.step()
        return values


def settled_seed(taps, seed=0x3FFFF, steps=18):
    """Register contents after free steps, so that every bit obeys the feedback.

    A recurrence of degree below 18 leaves the lowest seed bits free. After 18 steps
    the register holds 18 outputs of the recurrence itself, and a reload at the
    sequence's period then continues it without a break.
    """
    register = seed
    for _ in range(steps):
        register = (parity(register & taps) << 17) | (register >> 1)
    return register


def sequence_period(taps, seed=0x3FFFF, limit=1 << 18):
    """Steps until a register returns to its start state, without reload."""
    start = settled_seed(taps, seed)
    register = start
    for count in range(1, limit + 1):
        register = (parity(register & taps) << 17) | (register >> 1)
        if register == start:
            return count
    return None


def recurrence_taps(exponents, degree):
    """Register taps for a_(m+degree) = xor of a_(m+e), e in exponents.

    The register holds 18 consecutive outputs, so a recurrence of lower degree
    takes its terms from the top of the register.
    """
    taps = 0
    for exponent in exponents:
        taps |= 1 << (18 - degree + exponent)
    return taps


def recurrence_outputs(exponents, degree, initial, count):
    outputs = list(initial)
    while len(outputs) < count:
        m = len(outputs) - degree
        outputs.append(sum(outputs[m + e] for e in exponents) & 1)
    return outputs[:count]


def register_from_outputs(outputs):
    """Register whose bit j is the output of step j."""
    return sum(bit << j for j, bit in enumerate(outputs[:18]))


def ca_code(phase_taps):
    """GPS C/A code registers for the satellite whose two G2 phase taps are given."""
    g1 = recurrence_outputs((0, 7), 10, [1] * 10, 18)
    g2 = recurrence_outputs((0, 1, 2, 4, 7, 8), 10, [1] * 10, 40)
    delayed = [g2[n + 10 - phase_taps[0]] ^ g2[n + 10 - phase_taps[1]] for n in range(18)]
    return {"taps_a": recurrence_taps((0, 7), 10),
            "taps_b": recurrence_taps((0, 1, 2, 4, 7, 8), 10),
            "gold": 1,
            "seed_a": register_from_outputs(g1),
            "seed_b": register_from_outputs(delayed),
            "code_length": 1023}


def symbol_start(index, chips_per_symbol):
    return index == 0 or (chips_per_symbol > 0 and index % chips_per_symbol == 0)


# Configuration registers

COMMON_FIELDS = {
    "carrier_nominal": (0, 0, 32),
    "bin_step": (1, 0, 32),
    "dwell_code": (2, 0, 3),
    "energy_shift": (2, 4, 4),
    "dwells_m1": (2, 8, 8),
    "passes": (2, 16, 8),
    "lead_q": (2, 24, 1),
    "threshold": (3, 0, 32),
    "carrier_kp_shift": (4, 0, 5),
    "carrier_ki_shift": (4, 8, 5),
    "disc_shift": (4, 16, 5),
    "power_ratio": (4, 24, 8),
}

CHANNEL_FIELDS = {
    "taps_a": (5, 0, 18),
    "taps_b": (6, 0, 18),
    "gold": (6, 31, 1),
    "seed_a": (7, 0, 18),
    "seed_b": (8, 0, 18),
    "code_length": (9, 0, 18),
    "rate": (10, 0, 32),
    "chips_per_symbol": (11, 0, 16),
    "symbol_shift": (11, 16, 5),
    "code_kp_shift": (12, 0, 5),
    "code_ki_shift": (12, 8, 5),
    "dll_shift": (12, 16, 5),
    "lock_threshold": (12, 24, 8),
}

Q_OFFSET = 8


def encode_registers(common, channel_i, channel_q):
    words = [0] * REGISTER_COUNT
    layout = [(COMMON_FIELDS, common, 0), (CHANNEL_FIELDS, channel_i, 0),
              (CHANNEL_FIELDS, channel_q, Q_OFFSET)]
    for fields, values, offset in layout:
        for name, value in values.items():
            index, lsb, width = fields[name]
            mask = (1 << width) - 1
            words[index + offset] &= ~(mask << lsb) & MASK32
            words[index + offset] |= (value & mask) << lsb
    return words


def decode_registers(words):
    """Fields of the register words as (common, channel I, channel Q)."""
    def extract(fields, offset):
        return {name: (words[index + offset] >> lsb) & ((1 << width) - 1)
                for name, (index, lsb, width) in fields.items()}
    return extract(COMMON_FIELDS, 0), extract(CHANNEL_FIELDS, 0), extract(CHANNEL_FIELDS, Q_OFFSET)


def effective_passes(passes, hypotheses):
    top = 256 // hypotheses
    return top if passes == 0 or passes > top else passes


def dwell_samples(dwell_code):
    return 128 << min(dwell_code, 5)


# Host packets

HOST_CONFIG, HOST_START, HOST_STATUS = 1, 2, 3
TX_SYMBOLS_I, TX_SYMBOLS_Q, TX_STATUS = 1, 2, 3
STATUS_WORDS = 8


class MalformedPacket(ValueError):
    pass


def host_header(kind, length=0, index=0, reserved=0):
    return (SYNC << 28) | ((kind & 0xF) << 24) | ((length & 0xFF) << 16) | ((reserved & 0xFF) << 8) | (index & 0xFF)


def config_write(index, values):
    return [host_header(HOST_CONFIG, len(values), index)] + [v & MASK32 for v in values]


def start_packet():
    return [host_header(HOST_START)]


def status_request():
    return [host_header(HOST_STATUS)]


def decode_host_header(word):
    if word >> 28 != SYNC:
        raise MalformedPacket("no sync code")
    return {"kind": (word >> 24) & 0xF, "length": (word >> 16) & 0xFF, "index": word & 0xFF}


class PacketReceiver:
    """Host-to-uqrx packet handling, with the outcomes of malformed packets."""

    def __init__(self):
        self.shadow = [0] * REGISTER_COUNT
        self.start_count = 0
        self.rx_errors = 0
        self.actions = []
        self._pending = []

    def _error(self):
        self.rx_errors = min(self.rx_errors + 1, 0xFFFF)

    def receive(self, words):
        for word in words:
            self._pending.append(word & MASK32)
            self._parse()

    def _parse(self):
        while self._pending:
            header = self._pending[0]
            try:
                fields = decode_host_header(header)
            except MalformedPacket:
                self._pending.pop(0)
                self._error()
                continue
            length = fields["length"]
            if len(self._pending) < 1 + length:
                return
            payload = self._pending[1:1 + length]
            del self._pending[:1 + length]
            self._carry_out(fields, payload)

    def _carry_out(self, fields, payload):
        kind, index, length = fields["kind"], fields["index"], fields["length"]
        if kind == HOST_CONFIG:
            if length == 0 or index + length > REGISTER_COUNT:
                self._error()
                return
            self.shadow[index:index + length] = payload
            self.actions.append(("transfer", list(self.shadow), self.start_count))
        elif kind == HOST_START:
            if length > 0:
                self._error()
                return
            self.start_count = (self.start_count + 1) & 0xFFFF
            self.actions.append(("transfer", list(self.shadow), self.start_count))
        elif kind == HOST_STATUS:
            if length > 0:
                self._error()
                return
            self.actions.append(("status",))
        else:
            self._error()


def tx_header(kind, length, smp_restart=False, link_restart=False):
    return ((SYNC << 28) | (kind << 24) | (length << 16)
            | (int(smp_restart) << 15) | (int(link_restart) << 14))


def decode_tx_header(word):
    if word >> 28 != SYNC:
        raise MalformedPacket("no sync code")
    kind = (word >> 24) & 0xF
    length = (word >> 16) & 0xFF
    if word & 0x3FFF:
        raise MalformedPacket("reserved bits set")
    if kind in (TX_SYMBOLS_I, TX_SYMBOLS_Q):
        if not 1 <= length <= 16:
            raise MalformedPacket("symbol packet length")
    elif kind == TX_STATUS:
        if length != STATUS_WORDS or word & 0xC000:
            raise MalformedPacket("status packet header")
    else:
        raise MalformedPacket("unknown type")
    return {"kind": kind, "length": length,
            "smp_restart": bool(word >> 15 & 1), "link_restart": bool(word >> 14 & 1)}


def split_tx_stream(words):
    """Packets of a uqrx-to-host word stream as (header fields, payload)."""
    packets = []
    position = 0
    while position < len(words):
        fields = decode_tx_header(words[position])
        payload = words[position + 1:position + 1 + fields["length"]]
        if len(payload) < fields["length"]:
            raise MalformedPacket("packet cut short")
        packets.append((fields, payload))
        position += 1 + fields["length"]
    return packets


STATUS_FIELDS = {
    "acq_state": (0, 0, 3),
    "peak_found": (0, 3, 1),
    "peak_search": (0, 4, 1),
    "peak_bin": (0, 6, 2),
    "peak_phase": (0, 8, 8),
    "tracking_i": (0, 16, 1),
    "tracking_q": (0, 17, 1),
    "locked_i": (0, 18, 1),
    "locked_q": (0, 19, 1),
    "loop_latency": (0, 20, 4),
    "hypotheses": (0, 24, 8),
    "peak_energy": (1, 0, 32),
    "carrier_word": (2, 0, 32),
    "rate_i": (3, 0, 32),
    "rate_q": (4, 0, 32),
    "fifo_drops": (5, 0, 16),
    "start_count": (5, 16, 16),
    "rx_errors": (6, 0, 16),
    "drops_i": (7, 0, 16),
    "drops_q": (7, 16, 16),
}

ACQ_IDLE, ACQ_FIRST, ACQ_SECOND, ACQ_TRACKING, ACQ_FIRST_MISSED, ACQ_SECOND_MISSED = range(6)


def status_payload(fields):
    words = [0] * STATUS_WORDS
    for name, value in fields.items():
        index, lsb, width = STATUS_FIELDS[name]
        words[index] |= (value & ((1 << width) - 1)) << lsb
    return words


def decode_status(words):
    if len(words) != STATUS_WORDS:
        raise MalformedPacket("status payload length")
    return {name: (words[index] >> lsb) & ((1 << width) - 1)
            for name, (index, lsb, width) in STATUS_FIELDS.items()}


def status_packet(fields):
    return [tx_header(TX_STATUS, STATUS_WORDS)] + status_payload(fields)


# Symbols

def soft_symbol(prompt, symbol_shift):
    return saturate(prompt >> symbol_shift, 8)


def pack_symbols(symbols):
    word = 0
    for position, symbol in enumerate(symbols):
        word |= (symbol & 0xFF) << (8 * position)
    return word


def unpack_symbols(word):
    return [to_signed(word >> (8 * position), 8) for position in range(4)]


class SymbolPacker:
    """Four soft symbols a word, with the restart mark of the first word after a reset."""

    def __init__(self):
        self.symbols = []
        self.restart = True
        self.words = []

    def push(self, symbol):
        self.symbols.append(symbol)
        if len(self.symbols) == 4:
            self.words.append((pack_symbols(self.symbols), self.restart))
            self.symbols = []
            self.restart = False


# Tracking loops

def code_discriminator(dump, dll_shift, channel):
    """E, P and L of the channel's data axis, real for I (0) and imaginary for Q (1)."""
    early, prompt, late = (saturate(dump[2 * position + channel] >> dll_shift, 12)
                           for position in range(3))
    return (early - late) * prompt


class CodeLoop:
    def __init__(self):
        self.integrator = 0

    def clear(self):
        self.integrator = 0

    def update(self, dump, channel, rate, kp_shift, ki_shift, dll_shift):
        error = code_discriminator(dump, dll_shift, channel)
        self.integrator = (self.integrator + shift_toward_zero(error, ki_shift)) & MASK32
        return (rate + self.integrator + shift_toward_zero(error, kp_shift)) & MASK32


def carrier_cross(prompt_r, prompt_i, disc_shift):
    return saturate(prompt_r >> disc_shift, 12) * saturate(prompt_i >> disc_shift, 12)


class CarrierLoop:
    """Carrier discriminator and loop filter, with channel 0 for I and 1 for Q."""

    def __init__(self):
        self.integrator = 0
        self.word = 0
        self.cross = [0, 0]

    def start_search(self, nominal):
        self.integrator = nominal & MASK32
        self.word = nominal & MASK32
        self.cross = [0, 0]

    def handoff(self, nominal, bin_step, peak_bin):
        self.integrator = (nominal + (peak_bin - 1) * to_signed(bin_step, 32)) & MASK32
        self.word = self.integrator

    def dump(self, channel, prompt_r, prompt_i, disc_shift):
        self.cross[channel] = carrier_cross(prompt_r, prompt_i, disc_shift)

    def lead_update(self, lead, other_tracking, power_ratio, kp_shift, ki_shift):
        other = 1 - lead
        sign = (1, -1)
        weight = power_ratio if other_tracking else 0
        error = (256 * sign[lead] * self.cross[lead] + weight * sign[other] * self.cross[other]) >> 8
        self.integrator = (self.integrator + shift_toward_zero(error, ki_shift)) & MASK32
        self.word = (self.integrator + shift_toward_zero(error, kp_shift)) & MASK32
        return self.word


class LockIndicator:
    def __init__(self):
        self.count = 0
        self.locked = False

    def clear(self):
        self.count = 0
        self.locked = False

    def update(self, symbol, threshold):
        if abs(symbol) >= threshold:
            self.count = min(15, self.count + 1)
        else:
            self.count = max(0, self.count - 1)
        if self.count == 15:
            self.locked = True
        elif self.count == 0:
            self.locked = False
        return self.locked


class TrackingChannel:
    """One tracking channel, 0 for I and 1 for Q, with its code position, six
    correlators, dumps and loops.

    Each call of sample() takes the derotated sample of one cycle, combines it with
    the chips of that cycle, and then lets the code NCO advance.
    """

    def __init__(self, channel, fields, generator):
        self.channel = channel
        self.fields = fields
        self.generator = generator
        self.nco = Nco()
        self.half = 0
        self.early = generator.chip()
        self.prompt = self.early
        self.late = self.early
        self.sums = [0] * 6
        self.started = False
        self.word = fields["rate"]
        self.code_loop = CodeLoop()
        self.lock = LockIndicator()
        self.packer = SymbolPacker()

    def half_step(self):
        """Advance half a chip, and tell whether the prompt takes a chip that starts a symbol."""
        self.late = self.prompt
        self.prompt = self.early
        if self.half:
            self.generator.step()
            self.half = 0
            new_symbol = False
        else:
            self.half = 1
            new_symbol = symbol_start(self.generator.index, self.fields["chips_per_symbol"])
        self.early = self.generator.chip()
        return new_symbol

    def sample(self, yi, yq):
        for position, chip in enumerate((self.early, self.prompt, self.late)):
            sign = -1 if chip else 1
            self.sums[2 * position] = to_signed(self.sums[2 * position] + sign * yi, 24)
            self.sums[2 * position + 1] = to_signed(self.sums[2 * position + 1] + sign * yq, 24)
        dump = None
        if self.nco.step(self.word) and self.half_step():
            if self.started:
                dump = self._dump()
            self.started = True
            self.sums = [0] * 6
        return dump

    def _dump(self):
        fields = self.fields
        dump = tuple(self.sums)
        symbol = soft_symbol(dump[2 + self.channel], fields["symbol_shift"])
        self.word = self.code_loop.update(dump, self.channel, fields["rate"], fields["code_kp_shift"],
                                          fields["code_ki_shift"], fields["dll_shift"])
        self.lock.update(symbol, fields["lock_threshold"])
        self.packer.push(symbol)
        return dump


# Energies and the search

def energy(sum_i, sum_q, dwell_code, energy_shift):
    k = min(dwell_code, 5)
    return ((sum_i >> k) ** 2 + (sum_q >> k) ** 2) >> energy_shift


class EnergyRam:
    """Energy entries of one bin. The first dwell of a pass writes and later dwells add."""

    def __init__(self, fill):
        self.entries = list(fill)

    def dwell(self, address, value, first):
        if first:
            self.entries[address] = min(value, ENERGY_MAX)
        else:
            self.entries[address] = min(self.entries[address] + value, ENERGY_MAX)


def peak_scan(rams, count):
    """Largest entry over the bins. On equal energies the lower bin, then address, wins."""
    best = (-1, 0, 0)
    for bin_index, ram in enumerate(rams):
        for address in range(count):
            if ram.entries[address] > best[0]:
                best = (ram.entries[address], bin_index, address)
    return best


def first_dwell_positions(rate, hypotheses, samples, clear_phase=0):
    """Replica position in half-chips in each cycle of a fresh search's first dwell.

    The replica NCO holds clear_phase and gives no strobe in the first cycle of the
    fill, and the code generator stands at position 0. The fill ends with the cycle
    of the HYPOTHESES-th strobe and the dwell takes the cycles after it. A strobe
    moves the position at the end of its cycle.
    """
    nco = Nco()
    nco.low = clear_phase & 0xFFFF
    nco.high = (clear_phase >> 16) & 0xFFFF
    strobe = 0
    position = 0
    while position < hypotheses:
        position += strobe
        strobe = nco.step(rate)
    positions = np.empty(samples, dtype=np.int64)
    for cycle in range(samples):
        positions[cycle] = position
        position += strobe
        strobe = nco.step(rate)
    return positions


def first_dwell_sums(chips, rate, hypotheses, samples, clear_phase=0):
    """Sum of the replica's signs at every tap over a fresh search's first dwell.

    These are the correlator sums of a constant input of 1, whatever the cycle of
    the search start.
    """
    signs = 1 - 2 * np.asarray(chips, dtype=np.int64)
    positions = first_dwell_positions(rate, hypotheses, samples, clear_phase)
    taps = np.arange(hypotheses, dtype=np.int64)
    return signs[((positions[None, :] - taps[:, None]) // 2) % len(signs)].sum(axis=1)


def handoff_steps(passes, pass_index, hypothesis, hypotheses):
    return (passes - pass_index) * hypotheses - hypothesis + 1


def search(yi, yq, start, chips, rate, hypotheses, passes, dwells, dwell_code,
           energy_shift, bin_words, fill=0):
    """Energies of one search over derotated samples yi, yq indexed by cycle.

    chips holds one code period from the seeds. The replica and the bin NCOs start
    at phase 0 in cycle start, in which dwell 0 begins. Delay line taps that reach
    back before the start hold the code's own earlier chips. Returns the four
    energy RAMs and the cycle after the last hold.
    """
    length = len(chips)
    signs = 1 - 2 * np.asarray(chips, dtype=np.int64)
    samples = dwell_samples(dwell_code)
    rams = [EnergyRam([fill] * 256) for _ in range(BINS)]
    taps = np.arange(hypotheses, dtype=np.int64)
    span = passes * (dwells * samples + hypotheses * 4 * (1 << 32) // max(rate, 1) + 64)
    _, strobes = nco_sequence(rate, span)
    upper = [nco_sequence(word, span)[0] >> 8 for word in bin_words]
    cycle = 0
    position = 0
    for pass_index in range(passes):
        for dwell_index in range(dwells):
            window = np.arange(cycle, cycle + samples)
            steps = np.cumsum(strobes[cycle:cycle + samples]) - strobes[cycle:cycle + samples]
            positions = position + steps
            chips = signs[((positions[None, :] - taps[:, None]) // 2) % length]
            sample_i = yi[start + window - SEARCH_DELAY]
            sample_q = yq[start + window - SEARCH_DELAY]
            for bin_index in range(BINS):
                ri, rq = rotate_array(sample_i, sample_q, upper[bin_index][window])
                sums_i = chips @ ri
                sums_q = chips @ rq
                for hypothesis in range(hypotheses):
                    value = energy(int(sums_i[hypothesis]), int(sums_q[hypothesis]),
                                   dwell_code, energy_shift)
                    rams[bin_index].dwell(pass_index * hypotheses + hypothesis, value, dwell_index == 0)
            position += int(strobes[cycle:cycle + samples].sum())
            cycle += samples
        held = 0
        while held < hypotheses:
            held += int(strobes[cycle])
            cycle += 1
    return rams, start + cycle


# Bench stimulus generators

class NoiseSource:
    """Noise of the bench's signal source, four bytes of xorshift32 summed and scaled."""

    def __init__(self, seed, gain):
        self.state = seed & MASK32 or 1
        self.gain = gain

    def _next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def _value(self):
        x = self._next()
        total = (x & 0xFF) + (x >> 8 & 0xFF) + (x >> 16 & 0xFF) + (x >> 24)
        return ((total - 510) * self.gain) >> 6

    def samples(self, count):
        values = np.empty((count, 2), dtype=np.int64)
        for n in range(count):
            values[n, 0] = self._value()
            values[n, 1] = self._value()
        return values
