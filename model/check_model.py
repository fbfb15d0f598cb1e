"""Self-check of the reference model against known answers."""

import random
import sys

import numpy as np

import uqrx_model as m

failures = []


def expect(name, value, wanted):
    if value != wanted:
        failures.append(f"{name}: got {value!r}, expected {wanted!r}")


# Sine table

expect("sin 0", m.SINE[0], 0)
expect("sin 16", m.SINE[16], 49)
expect("sin 32", m.SINE[32], 90)
expect("sin 64", m.SINE[64], 127)
expect("sin 192", m.SINE[192], -127)
expect("cos 0", m.COSINE[0], 127)
expect("cos 128", m.COSINE[128], -127)
expect("odd symmetry", all(m.SINE[k] == -m.SINE[(256 - k) % 256] for k in range(256)), True)
expect("quarter shift", all(m.COSINE[k] == m.SINE[(k + 64) % 256] for k in range(256)), True)

# Rotation with sat10 and floor

expect("rotate saturates", m.rotate(511, 511, 32), (511, 0))
expect("rotate floor negative", m.rotate(-1, 0, 0), (-1, 0))
expect("rotate floor positive", m.rotate(1, 0, 0), (0, 0))
expect("rotate full scale", m.rotate(-512, 0, 0), (-508, 0))
expect("rotate quarter turn", m.rotate(100, 0, 64), (0, -100 * 127 >> 7))

# NCO with registered carry

nco = m.Nco()
expect("half rate strobes", [nco.step(1 << 31) for _ in range(6)], [0, 1, 0, 1, 0, 1])
nco = m.Nco()
strobes = [nco.step(0x9999AC5D) for _ in range(6)]
expect("carry reaches upper half late", strobes, [0, 1, 0, 1, 0, 1])
generator = random.Random(7)
for _ in range(20):
    word = generator.getrandbits(32)
    nco = m.Nco()
    reference = []
    for _ in range(3000):
        index = nco.index
        reference.append((index, nco.step(word)))
    upper, vector_strobes = m.nco_sequence(word, 3000)
    expect(f"nco vector {word:#x}", [(int(u) >> 8, int(s)) for u, s in zip(upper, vector_strobes)], reference)
    exact = (3000 * word) & m.MASK32
    expect(f"nco phase {word:#x}", ((nco.high << 16) + nco.low + (nco.carry << 16)) & m.MASK32, exact)

# Code generator

for phase_taps, octal in (((2, 6), 0o1440), ((3, 7), 0o1620)):
    code = m.ca_code(phase_taps)
    generator = m.CodeGenerator(code["taps_a"], code["taps_b"], 1, code["seed_a"], code["seed_b"], 1023)
    chips = generator.chips(1033)
    expect(f"C/A code {phase_taps} first chips", int("".join(map(str, chips[:10])), 2), octal)
    expect(f"C/A code {phase_taps} period", chips[1023:], chips[:10])
for exponents, degree in (((0, 7), 18), ((0, 2), 11), ((0, 2, 5, 8), 11), ((0, 1), 6)):
    expect(f"m-sequence {exponents} {degree}", m.sequence_period(m.recurrence_taps(exponents, degree)), (1 << degree) - 1)
generator = m.CodeGenerator(0x81, 0, 0, 0x2A5, 0, 5)
chips = generator.chips(12)
expect("reload at code_length", chips[5:10], chips[:5])
expect("chip index after reload", generator.index, 2)
expect("length 0 acts as 1", m.CodeGenerator(0x81, 0, 0, 1, 0, 0).chips(4), [1, 1, 1, 1])
expect("symbol starts", [k for k in range(12) if m.symbol_start(k, 5)], [0, 5, 10])
expect("one symbol a period", [k for k in range(12) if m.symbol_start(k, 0)], [0])

# Registers

words = m.encode_registers({"dwell_code": 5, "passes": 3, "lead_q": 1, "threshold": 0xFFFFFFFF},
                           {"rate": 1 << 31, "gold": 1, "lock_threshold": 40},
                           {"symbol_shift": 7, "chips_per_symbol": 21})
expect("register 2", words[2], 0x01030005)
expect("register 6", words[6], 0x80000000)
expect("register 12", words[12], 40 << 24)
expect("register 19", words[19], (7 << 16) | 21)
common, channel_i, channel_q = m.decode_registers(words)
expect("decode threshold", common["threshold"], 0xFFFFFFFF)
expect("decode rate", channel_i["rate"], 1 << 31)
expect("decode Q symbol shift", channel_q["symbol_shift"], 7)
expect("passes 0 acts as top", m.effective_passes(0, 48), 5)
expect("passes above top", m.effective_passes(6, 48), 5)
expect("passes kept", m.effective_passes(3, 48), 3)
expect("dwell code 7 acts as 5", m.dwell_samples(7), 4096)

# Energy and the search bookkeeping

expect("energy strong tone", m.energy(2060288, 0, 5, 0), 4145299456)
expect("energy floor shift", m.energy(-33, 0, 5, 0), 4)
expect("energy shift", m.energy(1000, 1000, 0, 4), 125000)
ram = m.EnergyRam([m.ENERGY_MAX] * 4)
ram.dwell(0, 5, True)
expect("first dwell writes", ram.entries[0], 5)
ram.dwell(0, m.ENERGY_MAX - 2, False)
expect("later dwell saturates", ram.entries[0], m.ENERGY_MAX)
rams = [m.EnergyRam([0] * 8) for _ in range(4)]
rams[2].entries[0] = 9
rams[1].entries[3] = 9
rams[1].entries[5] = 9
expect("peak ties", m.peak_scan(rams, 8), (9, 1, 3))
expect("first dwell after the fill", list(m.first_dwell_positions(1 << 31, 4, 6)), [4, 4, 5, 5, 6, 6])
expect("first dwell, replica started ahead", list(m.first_dwell_positions(3 << 30, 2, 4, 1 << 31)), [2, 2, 3, 4])
expect("first dwell sums", list(m.first_dwell_sums([0, 1], 1 << 31, 2, 4)), [-4, 0])
expect("hand-off steps", m.handoff_steps(5, 0, 0, 48), 241)
expect("hand-off steps last", m.handoff_steps(5, 4, 47, 48), 2)

# Host packets

receiver = m.PacketReceiver()
receiver.receive([0x12345678, 0xA0020000, 0xA2000000, 0xA3000000, 0xA1000003,
                  0xA1030013, 1, 2, 3, 0xA2010000, 0xA2000000, 0xA3010000, 0])
expect("malformed errors", receiver.rx_errors, 6)
expect("malformed actions", receiver.actions, [])
receiver.receive(m.config_write(20, [0x55]) + m.start_packet() + m.status_request())
expect("valid actions", [action[0] for action in receiver.actions], ["transfer", "transfer", "status"])
expect("start count", receiver.start_count, 1)
expect("shadow write", receiver.shadow[20], 0x55)
header = m.tx_header(m.TX_SYMBOLS_Q, 16, smp_restart=True)
expect("tx header", header, 0xA210_8000)
expect("tx header decode", m.decode_tx_header(header),
       {"kind": 2, "length": 16, "smp_restart": True, "link_restart": False})
for bad in (0xA2110000, 0xA1000000, 0xA3080001, 0x5100_0000, 0xA4010000):
    try:
        m.decode_tx_header(bad)
        failures.append(f"header {bad:#x} accepted")
    except m.MalformedPacket:
        pass
status = {"acq_state": m.ACQ_TRACKING, "peak_bin": 2, "peak_phase": 200, "loop_latency": 8,
          "hypotheses": 48, "peak_energy": 0xFFFFFFFF, "rx_errors": 11, "drops_q": 3}
packet = m.status_packet(status)
expect("status word 0", packet[1], 0x3080C883)
decoded = m.decode_status(packet[1:])
expect("status decode", {name: decoded[name] for name in status}, status)
stream = [m.tx_header(1, 2), 7, 8] + packet
expect("stream split", [p[0]["kind"] for p in m.split_tx_stream(stream)], [1, 3])
expect("pack symbols", m.pack_symbols([1, -1, 127, -128]), 0x807FFF01)
expect("unpack symbols", m.unpack_symbols(0x807FFF01), [1, -1, 127, -128])

# Rounding towards zero

expect("round towards zero", [m.shift_toward_zero(value, shift) for value, shift in
                              ((7, 1), (-7, 1), (-1, 1), (-8, 3), (-9, 3), (-1, 0), (-1, 31),
                               (-(1 << 23), 31), ((1 << 23) - 1, 31), (-(1 << 40), 31))],
       [3, -3, 0, -1, -1, -1, 0, 0, 0, -512])

# Code discriminator on the data axis

dump = tuple(16 * value for value in (100, 50, 300, -200, 20, 10))
expect("I discriminator on the real axis", m.code_discriminator(dump, 4, 0), (100 - 20) * 300)
expect("Q discriminator on the imaginary axis", m.code_discriminator(dump, 4, 1), (50 - 10) * -200)
extreme = (16 * 5000, 0, -16 * 3000, 0, -16 * 5000, 0)
expect("discriminator sat12", m.code_discriminator(extreme, 4, 0), (2047 + 2048) * -2048)
expect("discriminator other axis ignored", m.code_discriminator(extreme, 4, 1), 0)

# Code loop gains

code_loop = m.CodeLoop()
word = code_loop.update(dump, 1, 1 << 31, 1, 7, 4)
expect("code loop negative error", (code_loop.integrator, word),
       (-62 & m.MASK32, (1 << 31) - 62 - 4000))
word = code_loop.update(dump, 1, 1 << 31, 31, 31, 4)
expect("code loop shift of 31, negative error", (code_loop.integrator, word),
       (-62 & m.MASK32, (1 << 31) - 62))
word = code_loop.update(extreme, 0, 1 << 31, 31, 31, 4)
expect("code loop shift of 31, largest error", (code_loop.integrator, word),
       (-62 & m.MASK32, (1 << 31) - 62))
code_loop.clear()
expect("code loop cleared at a hand-off", code_loop.integrator, 0)
word = code_loop.update(extreme, 0, 0xFFFFFFF0, 31, 0, 4)
expect("code loop integrator wraps", (code_loop.integrator, word),
       (-8386560 & m.MASK32, (0xFFFFFFF0 - 8386560) & m.MASK32))

# Tracking channel, noiseless and aligned


def code_signal(code_fields, advance):
    """Chips of a code from its seeds at four samples a chip, advanced by some samples."""
    signal = []
    generator = m.CodeGenerator(**code_fields)
    for _ in range(4096):
        signal += [generator.chip()] * 4
        generator.step()
    return signal[advance:]


def aligned_channel(code_fields, channel_index, chips_per_symbol, advance, symbol_shift=9):
    """Channel whose prompt starts aligned with a signal advanced by some samples."""
    fields = {"rate": 1 << 31, "chips_per_symbol": chips_per_symbol, "symbol_shift": symbol_shift,
              "code_kp_shift": 31, "code_ki_shift": 31, "dll_shift": 4, "lock_threshold": 20}
    channel = m.TrackingChannel(channel_index, fields, m.CodeGenerator(**code_fields))
    channel.half_step()
    return channel, code_signal(code_fields, advance)


def level(chip, amplitude):
    return amplitude * (1 - 2 * chip)


long_code = {"taps_a": m.recurrence_taps((0, 7), 18), "taps_b": 0, "gold": 0,
             "seed_a": m.settled_seed(m.recurrence_taps((0, 7), 18)), "seed_b": 0, "length": 262143}
short_code = {"taps_a": m.recurrence_taps((0, 1), 6), "taps_b": 0, "gold": 0,
              "seed_a": m.settled_seed(m.recurrence_taps((0, 1), 6)), "seed_b": 0, "length": 63}
channel, signal = aligned_channel(long_code, 0, 32, 0)
dumps = [d for d in (channel.sample(level(c, 127), 0) for c in signal[:8000]) if d]
expect("aligned first prompt", dumps[0][2], 127 * 128)
expect("first symbol word", (channel.packer.words[0][0] & 0xFF, channel.packer.words[0][1]), (31, True))
expect("quarter chip at most", min(d[2] for d in dumps) >= 127 * 64, True)
expect("lock after 15 symbols", channel.lock.locked, True)
errors = [m.code_discriminator(d, 4, 0) for d in dumps]
expect("aligned errors of both signs", min(errors) < 0 < max(errors), True)
expect("shift of 31 keeps the rate", (channel.code_loop.integrator, channel.word), (0, 1 << 31))
channel, signal = aligned_channel(long_code, 0, 32, 1)
errors = [m.code_discriminator(d, 4, 0) for d in (channel.sample(level(c, 127), 0) for c in signal[:2000]) if d]
expect("late local code gives positive error", all(e > 0 for e in errors), True)

# Q channel beside an I channel of twice its amplitude


def q_run(chips_per_symbol, advance, i_amplitude):
    channel, signal = aligned_channel(short_code, 1, chips_per_symbol, advance, 3)
    other = code_signal(long_code, 0)
    dumps = [d for d in (channel.sample(level(c_i, i_amplitude), level(c_q, 127))
                         for c_q, c_i in zip(signal[:4000], other)) if d]
    return channel, dumps


channel, dumps = q_run(2, 0, 254)
expect("Q symbols from the imaginary axis", channel.packer.words[0][0], m.pack_symbols([127] * 4))
expect("Q symbol of one chip", [m.soft_symbol(d[3], 3) for d in dumps[28:33]], [127, 127, 63, 127, 127])
alone = q_run(2, 0, 0)[1]
expect("Q errors ignore the I channel",
       [k for k, (mixed, single) in enumerate(zip(dumps, alone))
        if m.code_discriminator(mixed, 4, 1) != m.code_discriminator(single, 4, 1)][:4], [])
errors = [m.code_discriminator(d, 4, 1) for d in q_run(21, 1, 254)[1]]
expect("late Q code gives positive error beside I", all(e > 0 for e in errors), True)

# Carrier loop

lock = m.LockIndicator()
states = [lock.update(symbol, 40) for symbol in [50] * 15 + [10] * 14 + [-40] + [0] * 16]
expect("lock set at 15", states[13:15], [False, True])
expect("lock kept above 0", states[28], True)
expect("lock cleared at 0", states[-1], False)
lock.update(50, 40)
lock.clear()
expect("lock cleared at a hand-off", (lock.count, lock.locked), (0, False))
loop = m.CarrierLoop()
loop.start_search(77)
expect("search start loads the nominal word", (loop.integrator, loop.word), (77, 77))
loop.handoff(1000, 0xFFFFFF00, 0)
expect("hand-off word", loop.word, 1256)
loop.dump(0, 4096, 2048, 4)
loop.dump(1, 1024, -2048, 4)
word = loop.lead_update(0, True, 128, 3, 8)
expect("carrier cross", loop.cross, [256 * 128, -64 * 128])
expect("carrier word", word, 1256 + ((256 * 32768 + 128 * 8192) >> 8 >> 8) + (((256 * 32768 + 128 * 8192) >> 8) >> 3))
loop.handoff(1000, 0, 1)
loop.dump(0, -48, 48, 4)
expect("carrier negative error", loop.lead_update(0, False, 0, 2, 3), 1000 - 1 - 2)
expect("carrier shift of 31, negative error", loop.lead_update(0, False, 0, 31, 31), 999)
loop.dump(0, 16 * 2047, -16 * 2048, 4)
loop.dump(1, -16 * 2048, -16 * 2048, 4)
expect("carrier shift of 31, largest error", loop.lead_update(0, True, 255, 31, 31), 999)
loop.dump(0, -16, 16, 4)
loop.dump(1, -16, 16, 4)
expect("carrier error floors before the gains", loop.lead_update(0, True, 1, 0, 0), 999 - 1 - 1)

# Search on a noiseless code at half-chip spacing

hypotheses, passes = 16, 2
code = m.ca_code((2, 6))
generator = m.CodeGenerator(code["taps_a"], code["taps_b"], 1, code["seed_a"], code["seed_b"], 1023)
chips = np.array(generator.chips(1023))
lead = 21
cycles = 6000
signal_position = (np.arange(cycles) - 100) // 2 - lead
samples_i = 127 * (1 - 2 * chips[(signal_position // 2) % 1023])
samples_q = np.zeros(cycles, dtype=np.int64)
rams, _ = m.search(samples_i, samples_q, 100, chips, 1 << 31, hypotheses, passes, 1, 0, 0,
                   [-(1 << 26), 0, 1 << 26, 2 << 26])
peak = m.peak_scan(rams, passes * hypotheses)
expect("search peak bin and phase", peak[1:], (1, lead + m.SEARCH_DELAY // 2))

# Noise source

noise = m.NoiseSource(0x1234567, 64).samples(20000)
expect("noise mean", abs(float(noise.mean())) < 3, True)
expect("noise deviation", 140 < float(noise.std()) < 156, True)

for failure in failures:
    print("FAIL", failure)
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
