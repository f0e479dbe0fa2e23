# ==============================================================================
# checks.py
# Own checks of the tgen reference model
# ==============================================================================

import cmath
import math
import random

import numpy

import tgen_model as tm

BIN = 1 << 24

CENTRE_AMPLITUDE_DB = 0.5
CENTRE_PHASE_DEG    = 2.0
SAMPLE_AMPLITUDE_DB = (-3.5, 0.5)
SAMPLE_PHASE_DEG    = 50.0
FLOAT_TOLERANCE_LSB = 3
FIFO_LIMIT          = 2


class CheckFailure(AssertionError):
    pass


def _require(condition, message):
    if not condition:
        raise CheckFailure(message)


# ------------------------------------------------------------------------------
# Plain datapath
# ------------------------------------------------------------------------------

def _clip(value):
    return max(-32768, min(32767, value))


def _round_product(value):
    return _clip((value + 16384) >> 15)


def plain_ifft(spectrum):
    """Inverse FFT on positions, exactly as the specification's pass rule."""
    x = [None] * 256
    for k, value in enumerate(spectrum):
        x[tm.bitrev(k, 8)] = value
    for stage in range(8):
        span = 1 << stage
        following = list(x)
        for i in range(256):
            if i & span:
                continue
            t = (i % span) * (128 // span)
            wr, wi = tm.COS[t], tm.SIN[t]
            br, bi = x[i + span]
            pr = _round_product(br * wr - bi * wi)
            pi = _round_product(br * wi + bi * wr)
            ar, ai = x[i]
            following[i] = (_clip((ar + pr + 1) >> 1), _clip((ai + pi + 1) >> 1))
            following[i + span] = (_clip((ar - pr + 1) >> 1), _clip((ai - pi + 1) >> 1))
        x = following
    return x


def plain_frames(tones, frames, scale=0x100, masks=None):
    """DAC samples of consecutive frames from a plain, unbanked computation.

    tones holds (index, phase, frequency, amplitude, chirp). scale is one value
    or one per frame, masks is None (all enabled) or a set of indices per frame.
    """
    state = {index: [phase, frequency, amplitude, chirp]
             for index, phase, frequency, amplitude, chirp in tones}
    tail = [(0, 0)] * 128
    samples = []
    for frame in range(frames):
        frame_scale = scale[frame] if isinstance(scale, (list, tuple)) else scale
        spectrum = [(0, 0)] * 256
        for index in sorted(state):
            phase, frequency, amplitude, chirp = state[index]
            k = ((frequency + (1 << 23)) % (1 << 32)) >> 24
            following = (phase + 128 * frequency) % (1 << 32)
            theta = (following - k * (1 << 31)) % (1 << 32)
            i = ((theta + (1 << 21)) % (1 << 32)) >> 22
            q, r = i >> 8, i % 256
            cos, sin = {0: (tm.QUARTER[256 - r], tm.QUARTER[r]),
                        1: (-tm.QUARTER[r], tm.QUARTER[256 - r]),
                        2: (-tm.QUARTER[256 - r], -tm.QUARTER[r]),
                        3: (tm.QUARTER[r], -tm.QUARTER[256 - r])}[q]
            if masks is None or index in masks[frame]:
                xr, xi = spectrum[k]
                spectrum[k] = (_clip(xr + _round_product(amplitude * cos)),
                               _clip(xi + _round_product(amplitude * sin)))
            state[index] = [following, (frequency + chirp) % (1 << 32), amplitude, chirp]

        x = plain_ifft(spectrum)
        for m in range(128):
            sample = []
            for part in range(2):
                y = _clip(_round_product(tm.WINDOW[m] * x[m][part]) + tail[m][part])
                sample.append(_clip((y * frame_scale + 128) >> 8))
            samples.append(tuple(sample))
        tail = [tuple(_round_product(tm.WINDOW[m + 128] * x[m + 128][part]) for part in range(2))
                for m in range(128)]
    return samples


# ------------------------------------------------------------------------------
# DR4 banked layout
# ------------------------------------------------------------------------------

def check_layout(layout=None):
    """Exhaustive check of the banked IFFT layout and pass order."""
    layout = layout or tm.Layout()
    check_word_maps(layout)
    check_pass_order(layout)
    check_banked_result(layout)


def check_word_maps(layout):
    for k in range(256):
        expected = tm.placement_location(k)
        _require(layout.locate(0, tm.bitrev(k, 8)) == expected,
                 'bin %d: layout 0 gives %s, placement gives %s'
                 % (k, layout.locate(0, tm.bitrev(k, 8)), expected))
    for m in range(128):
        bank, address = tm.output_location(m)
        _require(layout.locate(8, m) == (bank, address, 0)
                 and layout.locate(8, m + 128) == (bank, address, 1),
                 'output word %d not at bank %d address %d' % (m, bank, address))

    for t in range(64):
        _require(tm.twiddle(t, True) == (tm.COS[t + 64], tm.SIN[t + 64]),
                 'quarter turn of twiddle %d is not exact' % t)


def check_pass_order(layout):
    for stage in range(8):
        reads = {}
        writes = {}
        for cycle in range(64):
            seen = []

            def read_word(bank, address):
                seen.append((bank, address))
                return 0

            lanes, words, _ = tm.ifft_cycle(layout, stage, cycle, read_word)
            where = 'pass %d cycle %d' % (stage, cycle)
            _require(sorted(bank for bank, _ in seen) == [0, 1],
                     '%s reads banks %s' % (where, [bank for bank, _ in seen]))
            _require([lane[0] for lane in lanes] == [0, 1],
                     '%s: lanes read banks %s' % (where, [lane[0] for lane in lanes]))
            _require(sorted(bank for bank, _, _ in words) == [0, 1],
                     '%s writes banks %s' % (where, [bank for bank, _, _ in words]))

            first, second, _ = tm.pass_butterflies(stage, cycle)
            twiddles = {lane[2]: lane[3] for lane in lanes}
            wr, wi = twiddles[first]
            shared = (-wi, wr) if stage == 7 else (wr, wi)
            _require(twiddles[second] == shared, '%s: twiddles %s' % (where, twiddles))

            span = 1 << stage
            for bank, address, position, _ in lanes:
                targets = {layout.locate(stage + 1, p)[0] for p in (position, position + span)}
                if stage < 7:
                    _require(targets == {0, 1},
                             '%s: lane of bank %d writes banks %s' % (where, bank, targets))
                else:
                    _require(targets == {bank},
                             '%s: lane of bank %d writes banks %s' % (where, bank, targets))

            for word in seen:
                reads[word] = reads.get(word, 0) + 1
            for bank, address, _ in words:
                writes[(bank, address)] = writes.get((bank, address), 0) + 1

        everything = {(bank, address) for bank in range(2) for address in range(64)}
        _require(set(reads) == everything and set(reads.values()) == {1},
                 'pass %d does not read every word exactly once' % stage)
        _require(set(writes) == everything and set(writes.values()) == {1},
                 'pass %d does not write every word exactly once' % stage)



def check_banked_result(layout, seed=1):
    generator = random.Random(seed)
    inputs = [
        [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(256)],
        [(generator.randint(-300, 300), generator.randint(-300, 300)) for _ in range(256)],
        [(-32768, -32768) if k % 3 else (32767, -32768) for k in range(256)],
    ]
    for number, spectrum in enumerate(inputs):
        try:
            banked = banked_ifft(spectrum, layout)
        except tm.ModelError as error:
            raise CheckFailure('input %d: %s' % (number, error)) from error
        _require(banked == plain_ifft(spectrum),
                 'input %d: banked IFFT differs from the plain computation' % number)


def banked_ifft(spectrum, layout):
    """IFFT through two sets of two banks, one pass at a time."""
    sets = [[[0] * 64, [0] * 64], [[0] * 64, [0] * 64]]
    for k in range(256):
        bank, address, element = tm.placement_location(k)
        low, high = tm.unpack(sets[0][bank][address])
        pair = [low, high]
        pair[element] = spectrum[k]
        sets[0][bank][address] = tm.pack(pair[0], pair[1])

    for stage in range(8):
        source, target = sets[stage & 1], sets[(stage & 1) ^ 1]
        pending = []
        for cycle in range(64):
            _, words, _ = tm.ifft_cycle(layout, stage, cycle,
                                        lambda bank, address: source[bank][address])
            pending.extend(words)
        for bank, address, word in pending:
            target[bank][address] = word

    result = [None] * 256
    for m in range(128):
        bank, address = tm.output_location(m)
        result[m], result[m + 128] = tm.unpack(sets[0][bank][address])
    return result


# ------------------------------------------------------------------------------
# Common stimulus
# ------------------------------------------------------------------------------

def steady_stimulus(tones, frames, scale=0x100, stretch=1.0):
    """Tones loaded once and a trigger always pending, long enough for `frames` bursts."""
    stimulus = tm.Stimulus().reset(0, 4)
    mask = 0
    for index, phase, frequency, amplitude, chirp in tones:
        stimulus.tone_state(80, index, phase, frequency, amplitude, chirp)
        mask |= 1 << index
    stimulus.axi_write(80, tm.TONE_ENABLE_LO, mask & tm.MASK32)
    stimulus.axi_write(80, tm.TONE_ENABLE_HI, mask >> 32)
    stimulus.axi_write(80, tm.OUTPUT_SCALE, scale)

    end = 400 + int(((frames - 1) * tm.OUTPUT_END + 830) * stretch)
    for cycle in range(400, end, 300):
        stimulus.trigger(cycle)
    stimulus.end(end)
    return stimulus


def check_plain_frames(dac, tones, frames, scale=0x100, masks=None):
    expected = plain_frames(tones, frames, scale, masks)
    _require(len(dac) >= len(expected), 'only %d of %d samples' % (len(dac), len(expected)))
    for number, (got, want) in enumerate(zip(dac, expected)):
        _require(got == want, 'sample %d is %s, plain computation gives %s' % (number, got, want))


# ------------------------------------------------------------------------------
# DR1 tone fidelity
# ------------------------------------------------------------------------------

def tone_errors(dac, phase, frequency, amplitude, chirp, scale=0x100, skip=1):
    """Amplitude (dB) and phase (degrees) error of every sample against the ideal tone.

    The ideal includes the overlap-add gain w[m] + w[m + 128] of a tone that
    lies on a bin. The first burst is skipped because it has no tail.
    """
    errors = []
    for n in range(len(dac) // 128):
        if n >= skip:
            for m in range(128):
                cycles = ((phase + m * frequency) & tm.MASK32) / 2 ** 32
                gain = math.sin(math.pi * (m + 0.5) / 256) + math.sin(math.pi * (m + 128.5) / 256)
                ideal = amplitude / 256 * gain * scale / 256 * cmath.exp(2j * math.pi * cycles)
                sample = complex(*dac[n * 128 + m])
                _require(sample != 0, 'frame %d sample %d is zero' % (n, m))
                errors.append((n, m, 20 * math.log10(abs(sample) / abs(ideal)),
                               math.degrees(cmath.phase(sample / ideal))))
        phase = (phase + 128 * frequency) & tm.MASK32
        frequency = (frequency + chirp) & tm.MASK32
    return errors


def check_tone_fidelity(dac, phase, frequency, amplitude, chirp, scale=0x100, frames=None):
    """Window centres within 0.5 dB and 2 degrees, every sample within the
    deviation of nearest-bin placement (-3.5 to +0.5 dB, 50 degrees)."""
    errors = tone_errors(dac, phase, frequency, amplitude, chirp, scale)
    if frames is not None:
        _require(len(dac) // 128 >= frames, 'only %d bursts' % (len(dac) // 128))
    _require(errors, 'no samples to compare')
    for n, m, level, angle in errors:
        where = 'frame %d sample %d' % (n, m)
        if m == 0:
            _require(abs(level) <= CENTRE_AMPLITUDE_DB,
                     '%s: window centre amplitude off by %.2f dB' % (where, level))
            _require(abs(angle) <= CENTRE_PHASE_DEG,
                     '%s: window centre phase off by %.2f degrees' % (where, angle))
        _require(SAMPLE_AMPLITUDE_DB[0] <= level <= SAMPLE_AMPLITUDE_DB[1],
                 '%s: amplitude off by %.2f dB' % (where, level))
        _require(abs(angle) <= SAMPLE_PHASE_DEG, '%s: phase off by %.2f degrees' % (where, angle))
    return errors


def run_tone(phase, frequency, amplitude, chirp, frames, options=None, scale=0x100):
    stimulus = steady_stimulus([(0, phase, frequency, amplitude, chirp)], frames, scale)
    return tm.simulate(stimulus.events, 0, options).dac


# ------------------------------------------------------------------------------
# Single tone against a floating-point IFFT
# ------------------------------------------------------------------------------

def float_tone(phase, bin_index, amplitude, frames, scale=0x100):
    window = numpy.sin(numpy.pi * (numpy.arange(256) + 0.5) / 256)
    tail = numpy.zeros(128, dtype=complex)
    frequency = bin_index * BIN
    samples = []
    for _ in range(frames):
        phase = (phase + 128 * frequency) % (1 << 32)
        theta = phase / 2 ** 32 - bin_index / 2
        spectrum = numpy.zeros(256, dtype=complex)
        spectrum[bin_index] = amplitude * numpy.exp(2j * numpy.pi * theta)
        x = numpy.fft.ifft(spectrum)
        y = window[:128] * x[:128] + tail
        tail = window[128:] * x[128:]
        samples.extend(y * scale / 256)
    return samples


def check_single_tone(dac, phase, bin_index, amplitude, frames, scale=0x100):
    expected = float_tone(phase, bin_index, amplitude, frames, scale)
    _require(len(dac) >= len(expected), 'only %d of %d samples' % (len(dac), len(expected)))
    worst = 0.0
    for number, want in enumerate(expected):
        i, q = dac[number]
        error = max(abs(i - want.real), abs(q - want.imag))
        _require(error <= FLOAT_TOLERANCE_LSB,
                 'sample %d is (%d, %d), floating point gives (%.2f, %.2f)'
                 % (number, i, q, want.real, want.imag))
        worst = max(worst, error)
    return worst


# ------------------------------------------------------------------------------
# Output FIFO depth under random dac_ready
# ------------------------------------------------------------------------------

def random_ready_stimulus(seed, low_probability, frames=3):
    generator = random.Random(seed)
    tones = [(index, generator.getrandbits(32), generator.randint(-100, 100) * BIN // 3,
              generator.randint(-400, 400), generator.randint(-BIN // 50, BIN // 50))
             for index in range(0, 64, 9)]
    stimulus = steady_stimulus(tones, frames, stretch=1.2 / (1 - low_probability))
    end = stimulus.events[-1][0]

    level = True
    for cycle in range(100, end):
        wanted = generator.random() >= low_probability
        if wanted != level:
            stimulus.ready(cycle, wanted)
            level = wanted
    return stimulus, tones


def check_fifo_depth(seeds=range(12), options=None, frames=3):
    """The FIFO never holds more than two samples, and stalls leave the data unchanged."""
    worst = 0
    for seed in seeds:
        low_probability = (0.1, 0.3, 0.5, 0.7)[seed % 4]
        stimulus, tones = random_ready_stimulus(seed, low_probability, frames)
        result = tm.simulate(stimulus.events, 0, options)
        _require(len(result.dac) >= 128 * frames,
                 'seed %d: only %d samples left the FIFO' % (seed, len(result.dac)))
        _require(result.max_fifo <= FIFO_LIMIT and result.fifo_overflows == 0,
                 'seed %d: FIFO held %d samples' % (seed, result.max_fifo))
        check_plain_frames(result.dac, tones, frames)
        worst = max(worst, result.max_fifo)
    return worst


# ------------------------------------------------------------------------------
# AXI responses on a quiet bus
# ------------------------------------------------------------------------------

def expected_axi(events):
    """Responses by the transfer timing and register map, for a case with one
    reset of each domain at its start.

    Counter reads are given with rdata None, since their value is not derived here.
    """
    events = tm.sort_events(events)
    core_rise = max(cycle for cycle, kind, payload in events if kind == tm.RSTCORE and payload & 1)
    cfg_rise = max(cycle for cycle, kind, payload in events if kind == tm.RSTCFG and payload & 1)
    core_up = core_rise + 2 + tm.CLEAR_CYCLES
    cfg_running = (cfg_rise + 4) // 2

    registers = {tm.TONE_ENABLE_LO: 0, tm.TONE_ENABLE_HI: 0, tm.OUTPUT_SCALE: 0x100}
    free = 0
    responses = []
    for cycle, kind, payload in events:
        if kind not in (tm.AXIWR, tm.AXIRD):
            continue
        presented = max(cycle // 2, free, cfg_running)
        accepted = presented + 1
        sampled = 2 * accepted + 1
        response = accepted + 1
        free = response + 1

        address = ((payload >> 36) if kind == tm.AXIWR else payload) & 0xFC
        counter = address in (tm.UNDERRUN_COUNT, tm.SATURATION_COUNT)
        mapped = address in registers or (counter and sampled >= core_up)
        resp = tm.OKAY if mapped else tm.SLVERR
        if kind == tm.AXIWR:
            if address in registers:
                strobes = (payload >> 32) & 0xF
                bits = sum(0xFF << (8 * lane) for lane in range(4) if (strobes >> lane) & 1)
                value = (registers[address] & ~bits) | (payload & tm.MASK32 & bits)
                registers[address] = value & (0xFFFF if address == tm.OUTPUT_SCALE else tm.MASK32)
            responses.append((2 * response, 0, resp, 0))
        else:
            rdata = registers.get(address, 0) if not (counter and mapped) else None
            responses.append((2 * response, 1, resp, rdata))
    return responses


def check_axi_responses(events, axi):
    expected = expected_axi(events)
    _require(len(axi) == len(expected), '%d responses, %d expected' % (len(axi), len(expected)))
    for number, (got, (cycle, check, resp, rdata)) in enumerate(zip(axi, expected)):
        _require(got is not None, 'transfer %d has no response' % number)
        _require(got[0] == cycle, 'transfer %d answered in cycle %d, not %d' % (number, got[0], cycle))
        _require(got[2] == resp, 'transfer %d responds %d, not %d' % (number, got[2], resp))
        if rdata is not None:
            _require(got[1] == check and got[3] == rdata,
                     'transfer %d gives check %d data %#x, not %d and %#x'
                     % (number, got[1], got[3], check, rdata))
