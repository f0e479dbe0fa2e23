# ==============================================================================
# tgen_model.py
# Bit-exact, cycle-accurate reference model of tgen
# ==============================================================================

import collections
import dataclasses
import math
import os

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

END, TONE, TRIGGER, READY, RSTCORE, RSTCFG, AXIWR, AXIRD, RESPREADY = range(9)

TONE_ENABLE_LO   = 0x00
TONE_ENABLE_HI   = 0x04
OUTPUT_SCALE     = 0x08
UNDERRUN_COUNT   = 0x0C
SATURATION_COUNT = 0x10

OKAY   = 0
SLVERR = 2

NO_RESPONSE = 0xFFFFFFFF

# AXI event payload: flags above the address and data
AXI_OVERLAP     = 1 << 59
AXI_DATA_DELAY  = 52
AXI_ADDR_DELAY  = 48

FLAG_FIGURE   = 1
FLAG_DAC24    = 2
FLAG_PIPELINE = 4

FIELD_PHASE     = 0
FIELD_FREQUENCY = 1
FIELD_AMPLITUDE = 2
FIELD_CHIRP     = 3

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

PUSH_LATENCY    = 8
FIFO_DEPTH      = 8
QUEUE_DEPTH     = 4
CLEAR_CYCLES    = 64
SAT_COUNT_DELAY = 16

TONE_PASS_END   = 141
IFFT_PASS       = 69
IFFT_END        = 552
OUTPUT_END      = 680
BOUNDARY_EARLY  = 539
HOLD_EARLY      = 535
DRAIN_IN_PASS   = 130

DAC24_CAPACITY  = 160
DAC24_START     = 128
DAC24_STEP      = 72
DAC24_PERIOD    = 400

GENERATOR = 'model/tgen_model.py (write_case)'


class ModelError(Exception):
    pass


class CaseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def _q15(value):
    return min(32767, math.floor(32768 * value + 0.5))


QUARTER = [_q15(math.sin(math.pi * j / 512)) for j in range(257)]
COS     = [_q15(math.cos(2 * math.pi * t / 256)) for t in range(128)]
SIN     = [_q15(math.sin(2 * math.pi * t / 256)) for t in range(128)]
WINDOW  = [_q15(math.sin(math.pi * (m + 0.5) / 256)) for m in range(256)]


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def rmul(a, b):
    return sat16((a * b + 16384) >> 15)


def cmul(b, w):
    br, bi = b
    wr, wi = w
    re, clip_re = sat16((br * wr - bi * wi + 16384) >> 15)
    im, clip_im = sat16((br * wi + bi * wr + 16384) >> 15)
    return (re, im), clip_re or clip_im


def butterfly(a, b, w):
    (pr, pi), clipped = cmul(b, w)
    ar, ai = a
    r0, c0 = sat16((ar + pr + 1) >> 1)
    i0, c1 = sat16((ai + pi + 1) >> 1)
    r1, c2 = sat16((ar - pr + 1) >> 1)
    i1, c3 = sat16((ai - pi + 1) >> 1)
    return (r0, i0), (r1, i1), clipped or c0 or c1 or c2 or c3


def pack(first, second):
    return (((second[1] & 0xFFFF) << 48) | ((second[0] & 0xFFFF) << 32)
            | ((first[1] & 0xFFFF) << 16) | (first[0] & 0xFFFF))


def unpack(word):
    return ((signed16(word), signed16(word >> 16)),
            (signed16(word >> 32), signed16(word >> 48)))


def parity(value):
    return bin(value).count('1') & 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ------------------------------------------------------------------------------
# Tone engine
# ------------------------------------------------------------------------------

def tone_advance(phase, frequency, amplitude, chirp, centre_phase=True):
    """Bin, next state and coefficient of one tone for one frame."""
    bin_index = ((frequency + (1 << 23)) & MASK32) >> 24
    next_phase = (phase + 128 * frequency) & MASK32
    next_frequency = (frequency + chirp) & MASK32

    if centre_phase:
        theta = next_phase ^ ((bin_index & 1) << 31)
    else:
        theta = phase
    index = ((theta + (1 << 21)) & MASK32) >> 22
    quadrant, r = index >> 8, index & 255
    if quadrant == 0:
        cos, sin = QUARTER[256 - r], QUARTER[r]
    elif quadrant == 1:
        cos, sin = -QUARTER[r], QUARTER[256 - r]
    elif quadrant == 2:
        cos, sin = -QUARTER[256 - r], -QUARTER[r]
    else:
        cos, sin = QUARTER[r], -QUARTER[256 - r]

    coefficient = (rmul(amplitude, cos)[0], rmul(amplitude, sin)[0])
    return bin_index, next_phase, next_frequency, coefficient


# ------------------------------------------------------------------------------
# IFFT layout and pass schedule
# ------------------------------------------------------------------------------

class Layout:
    """Word placement of every layout L = 0 .. 8 in the banks of one set."""

    def __init__(self, bank_bits=0x7F):
        self.bank_bits = bank_bits

    def locate(self, level, position):
        bit = min(level, 7)
        element = (position >> bit) & 1
        base = position & ~(1 << bit)
        v = ((base >> (bit + 1)) << bit) | (base & ((1 << bit) - 1))
        return parity(v & self.bank_bits), v & 63, element


def placement_location(bin_index):
    low = bin_index & 127
    return parity(low), bitrev(low, 7) & 63, bin_index >> 7


def output_location(m):
    return parity(m), m & 63


def pass_butterflies(stage, cycle):
    """First butterfly, second butterfly and shared twiddle index."""
    if stage == 7:
        return cycle, cycle + 64, cycle
    span = 1 << stage
    low = cycle & (span - 1)
    first = low | ((cycle >> stage) << (stage + 2))
    return first, first + 2 * span, low * (128 >> stage)


def twiddle(index, quarter):
    if quarter:
        return -SIN[index], COS[index]
    return COS[index], SIN[index]


def ifft_cycle(layout, stage, cycle, read_word):
    """One cycle of pass `stage`: two butterflies through the banked layout.

    Returns the lanes as (bank, address, position, twiddle), the words to
    write as (bank, address, word) and whether any result saturated.
    """
    first, second, index = pass_butterflies(stage, cycle)
    span = 1 << stage

    lanes = []
    for position in (first, second):
        bank, address, element = layout.locate(stage, position)
        if element != 0:
            raise ModelError('pass %d: position %d is not element 0' % (stage, position))
        w = twiddle(index, stage == 7 and position == second)
        lanes.append((bank, address, position, w))
    lanes.sort(key=lambda lane: lane[0])

    results = {}
    clipped = False
    for bank, address, position, w in lanes:
        a, b = unpack(read_word(bank, address))
        y0, y1, clip = butterfly(a, b, w)
        results[position] = y0
        results[position + span] = y1
        clipped = clipped or clip

    words = {}
    for position, value in results.items():
        bank, address, element = layout.locate(stage + 1, position)
        slot = words.setdefault((bank, address), [None, None])
        if slot[element] is not None:
            raise ModelError('pass %d: word (%d, %d) element %d written twice'
                             % (stage, bank, address, element))
        slot[element] = value
    writes = []
    for (bank, address), (low, high) in sorted(words.items()):
        if low is None or high is None:
            raise ModelError('pass %d: word (%d, %d) half written' % (stage, bank, address))
        writes.append((bank, address, pack(low, high)))
    return lanes, writes, clipped


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

class Stimulus:
    """Event list in the case-file sense: (cycle, kind, payload)."""

    def __init__(self):
        self.events = []

    def add(self, cycle, kind, payload=0):
        self.events.append((cycle, kind, payload))
        return self

    def reset(self, cycle_low=0, cycle_high=8):
        self.add(cycle_low, RSTCORE, 0).add(cycle_low, RSTCFG, 0)
        return self.add(cycle_high, RSTCORE, 1).add(cycle_high, RSTCFG, 1)

    def tone(self, cycle, index, field, value):
        payload = ((index & 63) << 34) | ((field & 3) << 32) | (value & MASK32)
        return self.add(cycle, TONE, payload)

    def tone_state(self, cycle, index, phase, frequency, amplitude, chirp):
        for field, value in enumerate((phase, frequency, amplitude, chirp)):
            self.tone(cycle, index, field, value)
        return self

    def trigger(self, cycle):
        return self.add(cycle, TRIGGER)

    def ready(self, cycle, level):
        return self.add(cycle, READY, 1 if level else 0)

    def axi_write(self, cycle, address, data, strobes=0xF, overlap=False, address_delay=0,
                  data_delay=0):
        payload = (axi_flags(overlap, address_delay, data_delay) | ((address & 0xFF) << 36)
                   | ((strobes & 0xF) << 32) | (data & MASK32))
        return self.add(cycle, AXIWR, payload)

    def axi_read(self, cycle, address, overlap=False):
        return self.add(cycle, AXIRD, axi_flags(overlap) | (address & 0xFF))

    def response_ready(self, cycle, bready, rready):
        return self.add(cycle, RESPREADY, (1 if bready else 0) | (2 if rready else 0))

    def end(self, cycle):
        return self.add(cycle, END)


def axi_flags(overlap=False, address_delay=0, data_delay=0):
    if not (0 <= address_delay < 16 and 0 <= data_delay < 16):
        raise CaseError('AXI valid delay out of range')
    return ((AXI_OVERLAP if overlap else 0) | (address_delay << AXI_ADDR_DELAY)
            | (data_delay << AXI_DATA_DELAY))


def sort_events(events):
    return sorted(events, key=lambda event: event[0])


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class Options:
    layout: Layout = dataclasses.field(default_factory=Layout)
    centre_phase: bool = True
    stall_delay: int = 1
    hold_pushes: bool = True
    push_latency: int = PUSH_LATENCY
    write_before_read: bool = False


@dataclasses.dataclass
class Result:
    dac: list
    dac_cycles: list
    tone: list
    axi: list
    boundaries: list
    max_fifo: int
    underruns: int
    saturations: int
    frame_cycles: object
    dac_buffer_faults: list
    fifo_overflows: int
    dropped_axi: list
    withdrawn_axi: list
    taken_axi: list
    held_back_axi: dict
    cycles: int


class _SaturationEvent:
    __slots__ = ('first', 'last')

    def __init__(self, first):
        self.first = first
        self.last = None


class TgenModel:

    def __init__(self, options=None):
        self.options = options or Options()
        self.layout = self.options.layout

        self.tc0 = [0] * 64
        self.tc1 = [0] * 64
        self.banks = [[[0] * 64, [0] * 64], [[0] * 64, [0] * 64]]
        self.tail = [0] * 64

        # Both synchronizers are assumed to power up in reset; a case must
        # hold both pins low for its first cycles.
        self.core_sync = [0, 0]
        self.cfg_sync = [0, 0]
        self.stall_line = collections.deque([False] * self.options.stall_delay)

        self.windows = []
        self.uncertain = False
        self.boundaries = []
        self.max_fifo = 0
        self.fifo_overflows = 0
        self.underruns = 0
        self.saturations = 0
        self._reset_core()
        self._reset_cfg()

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def _reset_core(self):
        self.up_reg = False
        self.clear_address = 0
        self.pending = False
        self.queue = collections.deque()

        self.tone_f = None
        self.frame_count = 0
        self.place_set = 0
        self.mask = 0
        self.tone_next = [0] * 64
        self.tone_place = [None] * 64
        self.valid = [False] * 128

        self.g = None
        self.ifft_set = 0
        self.ifft_writes = {}
        self.scale = 0x100
        self.out_pipe = [None] * self.options.push_latency
        self.fifo = collections.deque()

        self.underrun = 0
        self.saturation = 0

    def _reset_cfg(self):
        self.mask_lo = 0
        self.mask_hi = 0
        self.scale_reg = 0x100
        self.awready = False
        self.arready = False
        self.bvalid = False
        self.rvalid = False
        self.bresp = OKAY
        self.rresp = OKAY
        self.rdata = 0
        self.rcheck = True
        self.clear_underrun = False
        self.clear_saturation = False

    # --------------------------------------------------------------------------
    # Memory ports
    # --------------------------------------------------------------------------

    def _touch(self, name):
        if name in self.ports:
            raise ModelError('cycle %d: second access to %s' % (self.cycle, name))
        self.ports.add(name)

    def _bank_name(self, set_index, bank):
        return 'XY'[set_index] + str(bank)

    # --------------------------------------------------------------------------
    # Saturation events
    # --------------------------------------------------------------------------

    def _event(self, first):
        event = _SaturationEvent(first)
        self.windows.append(event)
        self.new_events += 1
        return event

    def _in_flight(self, first_limit, last_limit):
        for event in self.windows:
            if event.first <= first_limit and (event.last is None or event.last >= last_limit):
                return True
        return False

    # --------------------------------------------------------------------------
    # Tone pass and placer
    # --------------------------------------------------------------------------

    def _tone_cycle(self, f):
        c = self.cycle

        # tone read
        if f % 2 == 0 and f <= 126:
            t = f // 2
            self._touch('TC0')
            self._touch('TC1')
            word0, word1 = self.tc0[t], self.tc1[t]
            bin_index, next_phase, next_frequency, coefficient = tone_advance(
                word0 >> 32, word0 & MASK32, signed16(word1 >> 32), word1 & MASK32,
                self.options.centre_phase)
            self.tone_next[t] = (next_phase << 32) | next_frequency
            enabled = (self.mask >> t) & 1
            self.tone_place[t] = [bin_index, coefficient, None] if enabled else None

        # write-back of phase and frequency
        if f % 2 == 1 and 3 <= f <= 129:
            t = (f - 3) // 2
            self._touch('TC0')
            self.tc0[t] = self.tone_next[t]

        # placer read
        if f % 2 == 0 and 8 <= f <= 134:
            place = self.tone_place[(f - 8) // 2]
            if place is not None:
                bank = placement_location(place[0])[0]
                self._touch(self._bank_name(self.place_set, bank))
                place[2] = c

        # The word is read again at the write, which gives the same sum as
        # merging the read of f = 2t + 8 with the writes still in flight.
        if f % 2 == 1 and 11 <= f <= 137:
            place = self.tone_place[(f - 11) // 2]
            if place is not None:
                bin_index, (cr, ci), read_cycle = place
                bank, address, element = placement_location(bin_index)
                self._touch(self._bank_name(self.place_set, bank))
                memory = self.banks[self.place_set][bank]
                slot = bank * 64 + address
                word = memory[address] if self.valid[slot] else 0
                elements = list(unpack(word))
                xr, xi = elements[element]
                re, clip_re = sat16(xr + cr)
                im, clip_im = sat16(xi + ci)
                elements[element] = (re, im)
                memory[address] = pack(elements[0], elements[1])
                self.valid[slot] = True
                if clip_re or clip_im:
                    self._event(read_cycle).last = c + SAT_COUNT_DELAY

    # --------------------------------------------------------------------------
    # IFFT and output phase
    # --------------------------------------------------------------------------

    def _ifft_step(self, g):
        c = self.cycle
        stage, step = divmod(g, IFFT_PASS)
        source = self.ifft_set ^ (stage & 1)
        target = source ^ 1

        # writes of reads made five cycles earlier
        for bank, address, word, event in self.ifft_writes.pop(g, ()):
            self._touch(self._bank_name(target, bank))
            self.banks[target][bank][address] = word
            if event is not None:
                event.last = c + SAT_COUNT_DELAY

        if step >= 64:
            return

        def read_word(bank, address):
            self._touch(self._bank_name(source, bank))
            if stage == 0 and not self.valid[bank * 64 + address]:
                return 0
            return self.banks[source][bank][address]

        _, writes, clipped = ifft_cycle(self.layout, stage, step, read_word)
        event = self._event(c) if clipped else None
        self.ifft_writes[g + 5] = [(bank, address, word, event) for bank, address, word in writes]

    def _output_step(self, m):
        c = self.cycle
        if m == 0:
            self.scale = self.scale_reg

        bank, address = output_location(m)
        self._touch(self._bank_name(self.ifft_set, bank))
        low, high = unpack(self.banks[self.ifft_set][bank][address])

        tail_word = self.tail[m >> 1]
        tails = list(unpack(tail_word))
        old_tail = tails[m & 1]
        w_low, w_high = WINDOW[m], WINDOW[m + 128]
        scale = self.scale

        sample = []
        new_tail = []
        clipped = False
        for part in range(2):
            product, clip_a = rmul(w_low, low[part])
            total, clip_b = sat16(product + old_tail[part])
            tail_part, clip_c = rmul(w_high, high[part])
            scaled, clip_d = sat16((total * scale + 128) >> 8)
            sample.append(scaled)
            new_tail.append(tail_part)
            clipped = clipped or clip_a or clip_b or clip_c or clip_d

        tails[m & 1] = tuple(new_tail)
        self.tail[m >> 1] = pack(tails[0], tails[1])
        event = self._event(c) if clipped else None
        return (sample[0], sample[1], event)

    # --------------------------------------------------------------------------
    # Configuration domain edge
    # --------------------------------------------------------------------------

    def _register_read(self, offset, core_up, underrun, saturation, checked):
        if offset == TONE_ENABLE_LO:
            return OKAY, self.mask_lo, True
        if offset == TONE_ENABLE_HI:
            return OKAY, self.mask_hi, True
        if offset == OUTPUT_SCALE:
            return OKAY, self.scale_reg, True
        if offset in (UNDERRUN_COUNT, SATURATION_COUNT) and not core_up:
            return SLVERR, 0, True
        if offset == UNDERRUN_COUNT:
            return OKAY, underrun, True
        if offset == SATURATION_COUNT:
            return OKAY, saturation, checked
        return SLVERR, 0, True

    def _register_write(self, offset, strobes, data, core_up):
        mask = 0
        for lane in range(4):
            if (strobes >> lane) & 1:
                mask |= 0xFF << (8 * lane)
        if offset == TONE_ENABLE_LO:
            self.mask_lo = (self.mask_lo & ~mask) | (data & mask)
            return OKAY
        if offset == TONE_ENABLE_HI:
            self.mask_hi = (self.mask_hi & ~mask) | (data & mask)
            return OKAY
        if offset == OUTPUT_SCALE:
            self.scale_reg = ((self.scale_reg & ~mask) | (data & mask)) & 0xFFFF
            return OKAY
        if offset in (UNDERRUN_COUNT, SATURATION_COUNT):
            if not core_up:
                return SLVERR
            if offset == UNDERRUN_COUNT:
                self.clear_underrun = True
            else:
                self.clear_saturation = True
            return OKAY
        return SLVERR

    def cfg_edge(self, inputs, snapshot):
        if not self.cfg_sync[1]:
            self._reset_cfg()
            return

        awvalid, wvalid, arvalid, awaddr, wstrb, wdata, araddr, bready, rready = inputs
        aw_accept = self.awready and awvalid and wvalid
        ar_accept = self.arready and arvalid
        next_awready = awvalid and wvalid and not self.bvalid and not self.awready
        next_arready = arvalid and not self.rvalid and not self.arready

        # A read accepted with a write sees the value before the write
        self.clear_underrun = False
        self.clear_saturation = False
        if aw_accept and self.options.write_before_read:
            self.bresp = self._register_write(awaddr & 0xFC, wstrb, wdata, snapshot[0])
        if ar_accept:
            self.rresp, self.rdata, self.rcheck = self._register_read(araddr & 0xFC, *snapshot)
        if aw_accept and not self.options.write_before_read:
            self.bresp = self._register_write(awaddr & 0xFC, wstrb, wdata, snapshot[0])
        self.rvalid = ar_accept or (self.rvalid and not rready)
        self.bvalid = aw_accept or (self.bvalid and not bready)

        self.awready = next_awready
        self.arready = next_arready

    # --------------------------------------------------------------------------
    # Sequencer terms of the current cycle
    # --------------------------------------------------------------------------

    def terms(self):
        rst_n = bool(self.core_sync[1])
        up = rst_n and self.up_reg
        stall_q = self.stall_line[0]
        busy_tone = self.tone_f is not None
        running = self.g is not None
        late = (not running) or self.g >= BOUNDARY_EARLY
        hold = self.pending and not busy_tone and ((not running) or self.g >= HOLD_EARLY)
        count = len(self.queue)

        self.rst_n = rst_n
        self.up = up
        self.stall_q = stall_q
        self.boundary = (self.pending and up and not busy_tone and late and count == 0
                         and not stall_q)
        self.tone_ready = up and count < QUEUE_DEPTH and not hold
        self.drain = (up and count > 0 and not stall_q
                      and (not busy_tone or self.tone_f >= DRAIN_IN_PASS))
        self.dac_valid = rst_n and len(self.fifo) > 0

    def axi_outputs(self):
        rst_n = bool(self.cfg_sync[1])
        return (rst_n and self.awready, rst_n and self.arready,
                rst_n and self.bvalid, rst_n and self.rvalid)

    def core_snapshot(self):
        # A saturation event can reach the counter at any edge from its read
        # to 16 cycles after its result is written. A read inside that window,
        # or after a clear or reset that fell into one, is marked unchecked.
        checked = (not self.uncertain) and not self._in_flight(self.cycle, self.cycle)
        return (self.up, self.underrun, self.saturation, checked)

    # --------------------------------------------------------------------------
    # clk_core edge
    # --------------------------------------------------------------------------

    def core_edge(self, trigger, update, dac_ready, pop):
        c = self.cycle
        if not self.rst_n:
            for event in self.windows:
                if event.last is None:
                    event.last = c + SAT_COUNT_DELAY
            self.uncertain = any(event.last >= c + 1 for event in self.windows)
            self._reset_core()
            return

        # memory clearing
        if not self.up_reg:
            address = self.clear_address
            self.tc0[address] = 0
            self.tc1[address] = 0
            self.tail[address] = 0
            for set_banks in self.banks:
                for memory in set_banks:
                    memory[address] = 0
            self.clear_address += 1
            if self.clear_address == CLEAR_CYCLES:
                self.up_reg = True

        # trigger flag
        underrun_step = self.up and trigger and self.pending and not self.boundary
        self.pending = self.up and (trigger or (self.pending and not self.boundary))

        # update queue
        if self.drain:
            self._drain(*self.queue.popleft())
        if update is not None:
            self.queue.append(((update >> 34) & 63, (update >> 32) & 3, update & MASK32))

        # datapath
        push = None
        if not self.stall_q:
            push = self._advance()
        elif not self.options.hold_pushes:
            push = self.out_pipe[-1]
            self.out_pipe = [None] + self.out_pipe[:-1]

        # output FIFO
        if pop:
            self.fifo.popleft()
        if push is not None:
            i, q, event = push
            if event is not None:
                event.last = c + SAT_COUNT_DELAY
            if len(self.fifo) < FIFO_DEPTH:
                self.fifo.append((i, q))
            else:
                self.fifo_overflows += 1
        self.max_fifo = max(self.max_fifo, len(self.fifo))

        # counters
        self.underruns += underrun_step
        self.saturations += self.new_events
        if self.clear_underrun:
            self.underrun = 0
        elif underrun_step:
            self.underrun = min(MASK32, self.underrun + 1)
        if self.clear_saturation:
            self.saturation = 0
            if c % 2 == 1:
                self.uncertain = self._in_flight(c, c + 1)
        else:
            self.saturation = min(MASK32, self.saturation + self.new_events)

    def sync_edge(self, core_pin, dac_ready):
        self.core_sync = [core_pin, self.core_sync[0]]
        self.stall_line.append(not dac_ready)
        self.stall_line.popleft()
        if self.cycle % 64 == 0:
            self.windows = [event for event in self.windows
                            if event.last is None or event.last >= self.cycle - 2]

    def _drain(self, index, field, value):
        if field < 2:
            self._touch('TC0')
            shift = 32 if field == FIELD_PHASE else 0
            self.tc0[index] = (self.tc0[index] & ~(MASK32 << shift) & MASK64) | (value << shift)
        elif field == FIELD_AMPLITUDE:
            self._touch('TC1')
            self.tc1[index] = (self.tc1[index] & ~(0xFFFF << 32) & MASK64) | ((value & 0xFFFF) << 32)
        else:
            self._touch('TC1')
            self.tc1[index] = (self.tc1[index] & ~MASK32 & MASK64) | value

    def _advance(self):
        c = self.cycle

        # frame boundary and tone pass
        f = 0 if self.boundary else self.tone_f
        if self.boundary:
            self.boundaries.append(c)
            self.place_set = self.frame_count & 1
            self.frame_count += 1
            self.mask = self.mask_lo | (self.mask_hi << 32)
            self.tone_place = [None] * 64
        if f is not None:
            self._tone_cycle(f)
        if self.boundary:
            self.valid = [False] * 128

        # IFFT and output phase
        entering = None
        g = self.g
        if g is not None:
            if g < IFFT_END:
                self._ifft_step(g)
            else:
                entering = self._output_step(g - IFFT_END)
            self.g = g + 1 if g + 1 < OUTPUT_END else None

        # hand-over from tone pass to IFFT
        if f is not None:
            if f + 1 == TONE_PASS_END:
                if self.g is not None:
                    raise ModelError('cycle %d: IFFT started over a running frame' % c)
                self.tone_f = None
                self.g = 0
                self.ifft_set = self.place_set
                self.ifft_writes = {}
            else:
                self.tone_f = f + 1

        push = self.out_pipe[-1]
        self.out_pipe = [entering] + self.out_pipe[:-1]
        return push


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

class Bench:
    """Tone driver, AXI master and DAC side of the testbench."""

    def __init__(self, events, flags):
        self.dac24 = bool(flags & FLAG_DAC24)
        self.by_cycle = collections.defaultdict(list)
        self.tone = []
        self.axi = []
        for cycle, kind, payload in events:
            if kind in (AXIWR, AXIRD, RESPREADY) and cycle % 2:
                raise CaseError('AXI event at odd cycle %d' % cycle)
            if kind == TONE:
                self.by_cycle[cycle].append((kind, payload, len(self.tone)))
                self.tone.append(None)
            elif kind in (AXIWR, AXIRD):
                self.by_cycle[cycle].append((kind, payload, len(self.axi)))
                self.axi.append(None)
            else:
                self.by_cycle[cycle].append((kind, payload, None))

        self.driver = collections.deque()
        self.requests = []
        self.done = [False] * len(self.axi)
        self.accepted = [False] * len(self.axi)
        self.taken = [None] * len(self.axi)
        self.head = 0
        self.accepted_head = 0
        self.pipeline = bool(flags & FLAG_PIPELINE)
        self.following = {AXIWR: 0, AXIRD: 0}
        self.channels = {AXIWR: None, AXIRD: None}
        self.waiting = {AXIWR: None, AXIRD: None}
        self.response_ready = {AXIWR: True, AXIRD: True}
        self.ready_level = True
        self.core_pin = 0
        self.cfg_pin = 0
        self.cfg_history = [0, 0]
        self.trigger = False
        self.axi_inputs = (False, False, False, 0, 0, 0, 0, True, True)
        self.dropped = []
        self.withdrawn = []
        self.held_back = {AXIWR: 0, AXIRD: 0}

        self.fill = 0
        self.received = 0
        self.accumulator = 0
        self.draining = False
        self.faults = []

    def apply_events(self, c):
        self.trigger = False
        for kind, payload, number in self.by_cycle.get(c, ()):
            if kind == TONE:
                self.driver.append((number, payload))
            elif kind == TRIGGER:
                self.trigger = True
            elif kind == READY:
                self.ready_level = bool(payload & 1)
            elif kind == RSTCORE:
                self.core_pin = payload & 1
            elif kind == RSTCFG:
                self.cfg_pin = payload & 1
            elif kind in (AXIWR, AXIRD):
                self.requests.append((kind, payload))
            elif kind == RESPREADY:
                self.response_ready = {AXIWR: bool(payload & 1), AXIRD: bool(payload & 2)}

    def tone_handshake(self, c, tone_ready):
        if self.driver and tone_ready:
            number, payload = self.driver.popleft()
            self.tone[number] = c
            return payload
        return None

    def dac_ready(self):
        if self.dac24:
            return self.fill < DAC24_CAPACITY
        return self.ready_level

    def dac_side(self, c, pop):
        if not self.dac24:
            return
        if pop:
            self.fill += 1
            self.received += 1
        if self.draining:
            self.accumulator += DAC24_STEP
            if self.accumulator >= DAC24_PERIOD:
                self.accumulator -= DAC24_PERIOD
                if self.fill == 0:
                    self.faults.append((c, 'underflow'))
                else:
                    self.fill -= 1
        elif self.received >= DAC24_START:
            self.draining = True
        if self.fill > DAC24_CAPACITY:
            self.faults.append((c, 'overflow'))

    def sample_pins(self):
        self.cfg_history = [self.cfg_pin, self.cfg_history[0]]

    def _next_request(self, kind):
        for number in range(self.following[kind], len(self.requests)):
            if self.requests[number][0] == kind:
                return number
        return None

    def axi_master(self, c, outputs, responses):
        """One clk_cfg cycle of the write and read channel drivers.

        A transfer starts once its channel presents nothing else and, unless
        it is marked overlap, once every earlier transfer is done, or with
        FLAG_PIPELINE once every earlier transfer is accepted. Without
        FLAG_PIPELINE a channel also waits for its own response to be taken.
        The slave's reset is taken from the pin two clk_cfg cycles back, as
        the bench does.
        """
        awready, arready, bvalid, rvalid = outputs
        k = c // 2

        # responses lost in a configuration reset, shown or not
        if not self.cfg_history[1]:
            for kind, transfer in self.waiting.items():
                if transfer is None:
                    continue
                if self.axi[transfer.number] is None:
                    self.axi[transfer.number] = (NO_RESPONSE, 0, 0, 0)
                    self.dropped.append(transfer.number)
                else:
                    self.withdrawn.append(transfer.number)
                self.done[transfer.number] = True
                self.waiting[kind] = None
        while self.head < len(self.requests) and self.done[self.head]:
            self.head += 1
        while (self.accepted_head < len(self.requests)
               and (self.accepted[self.accepted_head] or self.done[self.accepted_head])):
            self.accepted_head += 1

        # start
        first = self.accepted_head if self.pipeline else self.head
        for kind in (AXIWR, AXIRD):
            if self.channels[kind] is not None or not (self.pipeline or self.waiting[kind] is None):
                continue
            number = self._next_request(kind)
            if number is not None and (self.requests[number][1] & AXI_OVERLAP or number == first):
                self.channels[kind] = _Transfer(number, k, kind == AXIRD)
                self.following[kind] = number + 1

        # drive
        awvalid = wvalid = arvalid = False
        awaddr = wstrb = wdata = araddr = 0
        write = self.channels[AXIWR]
        if write is not None:
            payload = self.requests[write.number][1]
            if not write.address_done and k - write.start >= (payload >> AXI_ADDR_DELAY) & 0xF:
                awvalid, awaddr = True, (payload >> 36) & 0xFF
            if not write.data_done and k - write.start >= (payload >> AXI_DATA_DELAY) & 0xF:
                wvalid, wstrb, wdata = True, (payload >> 32) & 0xF, payload & MASK32
        read = self.channels[AXIRD]
        if read is not None and not read.address_done:
            arvalid, araddr = True, self.requests[read.number][1] & 0xFF
        self.axi_inputs = (awvalid, wvalid, arvalid, awaddr, wstrb, wdata, araddr,
                           self.response_ready[AXIWR], self.response_ready[AXIRD])
        for kind, presented in ((AXIWR, awvalid or wvalid), (AXIRD, arvalid)):
            if presented and self.waiting[kind] is not None:
                self.held_back[kind] += 1

        # responses, then handshakes, of this clk_cfg cycle
        for kind, valid in ((AXIWR, bvalid), (AXIRD, rvalid)):
            transfer = self.waiting[kind]
            if transfer is None or not valid:
                continue
            if self.axi[transfer.number] is None:
                self.axi[transfer.number] = (c,) + responses[kind]
            if self.response_ready[kind]:
                self.taken[transfer.number] = c
                self.done[transfer.number] = True
                self.waiting[kind] = None
        if write is not None:
            write.address_done = write.address_done or (awvalid and awready)
            write.data_done = write.data_done or (wvalid and awready)
        if read is not None:
            read.address_done = read.address_done or (arvalid and arready)
        for kind in (AXIWR, AXIRD):
            transfer = self.channels[kind]
            if transfer is None or not transfer.accepted():
                continue
            if self.waiting[kind] is not None:
                raise ModelError('cycle %d: transfer %d accepted while transfer %d waits for its response'
                                 % (c, transfer.number, self.waiting[kind].number))
            self.accepted[transfer.number] = True
            self.waiting[kind] = transfer
            self.channels[kind] = None


class _Transfer:
    __slots__ = ('number', 'start', 'address_done', 'data_done')

    def __init__(self, number, start, read):
        self.number = number
        self.start = start
        self.address_done = False
        self.data_done = read

    def accepted(self):
        return self.address_done and self.data_done


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def simulate(events, flags=0, options=None):
    """Run a case and return what the bench will see."""
    events = sort_events(events)
    ends = [cycle for cycle, kind, _ in events if kind == END]
    if not ends:
        raise CaseError('no END event')
    end = min(ends)
    if any(cycle > end for cycle, _, _ in events):
        raise CaseError('events after END')

    model = TgenModel(options)
    bench = Bench(events, flags)
    dac = []
    dac_cycles = []
    ready_trace = bytearray(end + 1)

    for c in range(end + 1):
        model.cycle = c
        model.ports = set()
        model.new_events = 0
        bench.apply_events(c)

        model.terms()
        update = bench.tone_handshake(c, model.tone_ready)
        dac_ready = bench.dac_ready()
        ready_trace[c] = dac_ready
        pop = model.dac_valid and dac_ready
        if pop:
            dac.append(model.fifo[0])
            dac_cycles.append(c)
        bench.dac_side(c, pop)

        if c % 2 == 0:
            responses = {AXIWR: (0, model.bresp, 0),
                         AXIRD: (int(model.rcheck), model.rresp, model.rdata)}
            bench.axi_master(c, model.axi_outputs(), responses)
        else:
            snapshot = model.core_snapshot()

        model.core_edge(bench.trigger, update, dac_ready, pop)
        model.sync_edge(bench.core_pin, dac_ready)

        if c % 2 == 1:
            model.cfg_edge(bench.axi_inputs, snapshot)
            model.cfg_sync = [bench.cfg_pin, model.cfg_sync[0]]
            bench.sample_pins()

    return Result(dac=dac, dac_cycles=dac_cycles, tone=bench.tone, axi=bench.axi,
                  boundaries=model.boundaries, max_fifo=model.max_fifo,
                  underruns=model.underruns, saturations=model.saturations,
                  frame_cycles=_frame_cycles(dac_cycles, ready_trace),
                  dac_buffer_faults=bench.faults, fifo_overflows=model.fifo_overflows,
                  dropped_axi=bench.dropped, withdrawn_axi=bench.withdrawn,
                  taken_axi=bench.taken, held_back_axi=bench.held_back, cycles=end + 1)


def _frame_cycles(dac_cycles, ready_trace):
    starts = dac_cycles[::128]
    longest = None
    for first, second in zip(starts, starts[1:]):
        if all(ready_trace[first:second + 1]):
            longest = max(longest or 0, second - first)
    return longest


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def _write_hex(path, words, digits):
    with open(path, 'w') as handle:
        handle.write('// Generated by %s, do not edit\n' % GENERATOR)
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def write_case(directory, events, flags=0, options=None):
    events = sort_events(events)
    result = simulate(events, flags, options)

    missing_tone = [n for n, cycle in enumerate(result.tone) if cycle is None]
    missing_axi = [n for n, response in enumerate(result.axi) if response is None]
    if missing_tone:
        raise CaseError('tone updates without handshake: %s' % missing_tone)
    if missing_axi:
        raise CaseError('AXI transfers without response: %s' % missing_axi)
    if result.dac_buffer_faults:
        raise CaseError('DAC buffer fault: %s' % result.dac_buffer_faults[:4])
    if result.fifo_overflows:
        raise CaseError('output FIFO overflow')

    os.makedirs(directory, exist_ok=True)
    counts = [len(events), len(result.dac), len(result.tone), len(result.axi), flags]
    stim = [((cycle & MASK32) << 64) | ((kind & 0xF) << 60) | (payload & ((1 << 60) - 1))
            for cycle, kind, payload in events]
    dac = [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in result.dac]
    withdrawn = set(result.withdrawn_axi)
    axi = [(cycle << 40) | ((number in withdrawn) << 37) | (check << 36) | (resp << 32) | rdata
           for number, (cycle, check, resp, rdata) in enumerate(result.axi)]

    _write_hex(os.path.join(directory, 'counts.hex'), counts, 8)
    _write_hex(os.path.join(directory, 'stim.hex'), stim, 24)
    _write_hex(os.path.join(directory, 'dac.hex'), dac, 8)
    _write_hex(os.path.join(directory, 'tone.hex'), result.tone, 8)
    _write_hex(os.path.join(directory, 'axi.hex'), axi, 18)
    return result
