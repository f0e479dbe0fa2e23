#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Builds the bench cases of every run
# ============================================================================

import argparse
import cmath
import collections
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ifft_trace  # noqa: E402
import tgen_model  # noqa: E402

# ============================================================================
# Codes and timing
# ============================================================================

END, TONE, TRIGGER, READY, RSTCORE, RSTCFG, AXIWR, AXIRD, RESPREADY = range(9)
PHASE, FREQUENCY, AMPLITUDE, CHIRP = range(4)

TONE_ENABLE_LO   = 0x00
TONE_ENABLE_HI   = 0x04
OUTPUT_SCALE     = 0x08
UNDERRUN_COUNT   = 0x0C
SATURATION_COUNT = 0x10

FLAG_FRAME_CYCLES = 1
FLAG_DAC_24MSPS   = 2
FLAG_PIPELINE     = 4

RESPONSE_STALL    = 0.3   # share of clk_cfg cycles with bready or rready low

FRAME      = 680     # boundary to boundary with a trigger pending
OUT_START  = 693     # output phase starts at f = 693
OUT_END    = 821
RELEASE    = 8       # both reset pins rise here in every run
UP         = RELEASE + 66

ALL_TONES  = (1 << 64) - 1


def bin_frequency(position):
    return round(position * (1 << 24)) % (1 << 32)


def bin_chirp(bins_per_frame):
    return round(bins_per_frame * (1 << 24)) % (1 << 32)


def degrees(angle):
    return round(angle / 360.0 * (1 << 32)) % (1 << 32)


def even(cycle):
    return cycle + (cycle & 1)


# ============================================================================
# Event list
# ============================================================================

class Case:
    def __init__(self, name):
        self.records = []
        self.name = name
        self.held = []

    def add(self, cycle, kind, payload=0):
        self.records.append((cycle, kind, payload))

    def tone(self, cycle, index, field, value):
        self.add(cycle, TONE, (index << 34) | (field << 32) | (value & 0xFFFFFFFF))

    def program(self, cycle, index, phase=0, frequency=0, amplitude=0, chirp=0):
        self.tone(cycle, index, PHASE, phase)
        self.tone(cycle, index, FREQUENCY, frequency)
        self.tone(cycle, index, AMPLITUDE, amplitude & 0xFFFF)
        self.tone(cycle, index, CHIRP, chirp)

    def trigger(self, cycle):
        self.add(cycle, TRIGGER)

    def ready(self, cycle, level):
        self.add(cycle, READY, level)

    def reset_core(self, cycle, level):
        self.add(cycle, RSTCORE, level)

    def reset_cfg(self, cycle, level):
        self.add(cycle, RSTCFG, level)

    def write(self, cycle, address, data, strobe=0xF, overlap=False, address_delay=0, data_delay=0):
        flags = tgen_model.axi_flags(overlap, address_delay, data_delay)
        record = (even(cycle), AXIWR, flags | (address << 36) | (strobe << 32) | (data & 0xFFFFFFFF))
        self.records.append(record)
        return record

    def read(self, cycle, address, overlap=False):
        record = (even(cycle), AXIRD, tgen_model.axi_flags(overlap) | address)
        self.records.append(record)
        return record

    # Transfer number of an AXI record, as the bench and the model count them
    def number(self, record):
        transfers = [event for event in self.events() if event[1] in (AXIWR, AXIRD)]
        return next(index for index, event in enumerate(transfers) if event is record)

    def end(self, cycle):
        self.add(cycle, END)

    # bready and rready forced over core cycles [first, last); None leaves one random
    def hold_ready(self, first, last, bready=None, rready=None):
        self.held.append((first, last, bready, rready))

    # Each of bready and rready is low in a random 30% of the clk_cfg cycles
    # from the release to the last record. The draws depend on the case's
    # name only, so the other records keep their own random sequences.
    def response_stalls(self):
        rng = random.Random("response stalls " + self.name)
        last = max(record[0] for record in self.records)
        level = (True, True)
        stalls = []
        for cycle in range(RELEASE, last, 2):
            levels = [rng.random() >= RESPONSE_STALL, rng.random() >= RESPONSE_STALL]
            for first, stop, bready, rready in self.held:
                if first <= cycle < stop:
                    levels = [levels[0] if bready is None else bready,
                              levels[1] if rready is None else rready]
            if tuple(levels) != level:
                level = tuple(levels)
                stalls.append((cycle, RESPREADY, int(levels[0]) | int(levels[1]) << 1))
        return stalls

    def events(self):
        return sorted(self.records + self.response_stalls(), key=lambda record: record[0])


def prologue(case, enable, scale=None):
    case.reset_core(0, 0)
    case.reset_cfg(0, 0)
    case.reset_core(RELEASE, 1)
    case.reset_cfg(RELEASE, 1)
    case.write(RELEASE, TONE_ENABLE_LO, enable & 0xFFFFFFFF)
    case.write(RELEASE, TONE_ENABLE_HI, enable >> 32)
    if scale is not None:
        case.write(RELEASE, OUTPUT_SCALE, scale)


# Reads of every offset, rewrites of the values held under random strobes,
# and accesses to unmapped offsets, so the mask and scale stay as they are
def register_traffic(case, rng, cycle, count, enable, scale):
    held = {TONE_ENABLE_LO: enable & 0xFFFFFFFF, TONE_ENABLE_HI: enable >> 32, OUTPUT_SCALE: scale}
    for _ in range(count):
        overlap = rng.random() < 0.25
        if rng.random() < 0.5:
            address = rng.choice(list(held) + [UNDERRUN_COUNT, SATURATION_COUNT, 0x14, 0xFC])
            case.read(cycle, address, overlap=overlap)
        else:
            address = rng.choice(list(held) + [0x14, 0x80])
            value = held.get(address, rng.getrandbits(32))
            if address == OUTPUT_SCALE:
                value |= rng.getrandbits(16) << 16
            case.write(cycle, address, value, strobe=rng.getrandbits(4), overlap=overlap,
                       address_delay=rng.choice((0, 0, 1, 3)), data_delay=rng.choice((0, 0, 2)))


def random_tone(rng, amplitude, chirp_bins):
    return dict(phase=rng.getrandbits(32),
                frequency=rng.getrandbits(32),
                amplitude=rng.choice((-1, 1)) * rng.randint(amplitude // 8, amplitude),
                chirp=bin_chirp(rng.uniform(-chirp_bins, chirp_bins)))


# A first pass without END runs to one frame and its output past the last event
def simulate(case, flags):
    events = case.events()
    if all(kind != END for _, kind, _ in events):
        events.append((events[-1][0] + FRAME + OUT_END, END, 0))
    return tgen_model.simulate(events, flags | FLAG_PIPELINE)


def boundaries(case, flags=0):
    return list(simulate(case, flags).boundaries)


def check(condition, text):
    if not condition:
        raise SystemExit("gen_cases: " + text)


# ============================================================================
# workload
# ============================================================================

def workload():
    rng = random.Random(1)
    case = Case("workload")
    prologue(case, ALL_TONES, scale=0x0100)

    # 64 tones at random frequencies, small enough that nothing saturates
    for index in range(64):
        case.program(UP - 20, index, **random_tone(rng, 4000, 0.02))

    # Trigger every 300 cycles, so one is always pending and about one in
    # two is dropped, giving 12 frames 680 cycles apart
    start = UP + 300
    for number in range(25):
        case.trigger(start + 300 * number)

    # Slow retuning of random tones while frames run
    for cycle in range(start + 50, start + 7400, 137):
        index = rng.randrange(64)
        if rng.random() < 0.5:
            case.tone(cycle, index, AMPLITUDE, rng.randint(-4000, 4000))
        else:
            case.tone(cycle, index, FREQUENCY, rng.getrandbits(32))

    # Register traffic under response stalls while frames run
    traffic = random.Random("workload register traffic")
    register_traffic(case, traffic, start + 1500, 32, ALL_TONES, 0x0100)
    register_traffic(case, traffic, start + 5000, 32, ALL_TONES, 0x0100)

    last = start + 1 + 11 * FRAME
    case.read(last + OUT_END + 40, UNDERRUN_COUNT)
    case.read(last + OUT_END + 40, SATURATION_COUNT)
    case.read(last + OUT_END + 40, TONE_ENABLE_HI)
    case.end(last + OUT_END + 80)

    result = simulate(case, FLAG_FRAME_CYCLES)
    found = result.boundaries
    check(len(found) == 12, "workload has %d frames" % len(found))
    check(all(b - a == FRAME for a, b in zip(found, found[1:])), "workload frames not 680 apart")
    check(min(result.held_back_axi.values()) >= 10, "workload: few requests held back %s"
          % result.held_back_axi)
    return case, FLAG_FRAME_CYCLES


# ============================================================================
# stalls
# ============================================================================

def stalls():
    rng = random.Random(2)
    case = Case("stalls")
    prologue(case, ALL_TONES)

    # The upper half of the amplitude word is not used, so it carries noise
    for index in range(64):
        tone = random_tone(rng, 4000, 0.02)
        case.tone(UP - 20, index, PHASE, tone["phase"])
        case.tone(UP - 20, index, FREQUENCY, tone["frequency"])
        case.tone(UP - 20, index, AMPLITUDE, (rng.getrandbits(16) << 16) | (tone["amplitude"] & 0xFFFF))
        case.tone(UP - 20, index, CHIRP, tone["chirp"])

    start = UP + 300
    finish = start + 8 * 980
    for cycle in range(start, finish - 1100, 300):
        case.trigger(cycle)

    # dac_ready low in 30% of the cycles, plus four gaps of 37 cycles
    level = 1
    long_gaps = {start + 900 + 1900 * number for number in range(4)}
    cycle = start - 40
    while cycle < finish - 400:
        if cycle in long_gaps:
            case.ready(cycle, 0)
            case.ready(cycle + 37, 1)
            level = 1
            cycle += 38
            continue
        wanted = 0 if rng.random() < 0.3 else 1
        if wanted != level:
            case.ready(cycle, wanted)
            level = wanted
        cycle += 1
    if level == 0:
        case.ready(cycle, 1)

    # Single updates and bursts of six, so the queue fills under stalls
    cycle = start + 7
    while cycle < finish - 1200:
        count = 6 if rng.random() < 0.15 else 1
        for _ in range(count):
            index = rng.randrange(63)
            field = rng.randrange(4)
            if field == AMPLITUDE:
                value = rng.randint(-4000, 4000) & 0xFFFF
            elif field == CHIRP:
                value = bin_chirp(rng.uniform(-0.02, 0.02))
            else:
                value = rng.getrandbits(32)
            case.tone(cycle, index, field, value)
        cycle += rng.randint(10, 45)

    # Tone 63's amplitude rewritten with its own value every other cycle,
    # which keeps tone_valid high most of the time, so tone_ready is
    # compared in nearly every cycle without changing the output
    amplitude = rng.randint(1000, 4000)
    case.tone(UP - 20, 63, AMPLITUDE, amplitude)
    for cycle in range(start, finish - 1200, 2):
        case.tone(cycle, 63, AMPLITUDE, (rng.getrandbits(16) << 16) | amplitude)

    case.read(finish + 600, UNDERRUN_COUNT)
    case.read(finish + 600, SATURATION_COUNT)
    case.end(finish + 640)

    found = boundaries(case)
    check(len(found) >= 7, "stalls has only %d frames" % len(found))
    return case, 0


# ============================================================================
# boundary
# ============================================================================

BOUNDARY_TONES = (0, 1, 2, 3, 4, 5, 6, 7, 60, 61, 62, 63)


def boundary_base():
    rng = random.Random(3)
    case = Case("boundary")
    prologue(case, sum(1 << index for index in BOUNDARY_TONES))
    for index in BOUNDARY_TONES:
        case.program(UP - 20, index, **random_tone(rng, 6000, 0.01))

    case.trigger(UP + 120)
    return case


def boundary():
    # First pass: triggers of frames 0 and 1 only, to find their boundaries
    case = boundary_base()
    case.trigger(UP + 120 + 300)
    found = boundaries(case)
    check(len(found) == 2, "boundary: first pass has %d frames" % len(found))
    b0, b1 = found
    check(b1 - b0 == FRAME, "boundary: frame 1 not 680 after frame 0")
    b2 = b1 + FRAME
    b3 = b2 + FRAME

    # Trigger in the consuming cycle of frame 1 starts frame 2 (kept), one in
    # the cycle before frame 2's boundary is dropped (underrun), and frame 3
    # follows a trigger at f = 300 of frame 2
    case.trigger(b1)
    case.trigger(b2 - 1)
    case.trigger(b2 + 300)

    # Around the boundary of frame 1: accepted before tone_ready falls at
    # f = -4 (apply to frame 1), presented in the hold and the boundary
    # cycle (accepted at f = 1, apply to frame 2), and right after
    case.tone(b1 - 7, 0, AMPLITUDE, 5000)
    case.tone(b1 - 6, 1, FREQUENCY, bin_frequency(33.25))
    case.tone(b1 - 5, 2, PHASE, degrees(90))
    case.tone(b1 - 4, 3, AMPLITUDE, -5000 & 0xFFFF)
    case.tone(b1 - 2, 4, FREQUENCY, bin_frequency(77.5))
    case.tone(b1, 5, CHIRP, bin_chirp(0.3))
    case.tone(b1 + 1, 6, AMPLITUDE, 7000)
    case.tone(b1 + 2, 7, PHASE, degrees(45))

    # Tone 63 updated around the end of frame 2's tone pass, where it is
    # read at f = 126 and written back at f = 129
    for offset, field, value in ((122, AMPLITUDE, 3000),
                                 (126, FREQUENCY, bin_frequency(200.4)),
                                 (127, PHASE, degrees(180)),
                                 (128, AMPLITUDE, -3500 & 0xFFFF),
                                 (129, CHIRP, bin_chirp(-0.2)),
                                 (130, FREQUENCY, bin_frequency(201.1)),
                                 (131, PHASE, degrees(270))):
        case.tone(b2 + offset, 63, field, value)

    # Late trigger from idle: four updates queued while dac_ready is low,
    # then the trigger, then dac_ready returns and the queue drains into
    # the frame that the trigger starts
    idle = b3 + OUT_END + 60
    case.ready(idle, 0)
    case.tone(idle + 4, 0, FREQUENCY, bin_frequency(12.0))
    case.tone(idle + 4, 1, AMPLITUDE, -6000 & 0xFFFF)
    case.tone(idle + 4, 2, FREQUENCY, bin_frequency(140.0))
    case.tone(idle + 4, 61, AMPLITUDE, 0)
    case.trigger(idle + 14)
    case.ready(idle + 40, 1)

    # Stream of updates while idle with a trigger pending: the boundary
    # waits for the queue to drain and no longer
    stream = idle + 40 + OUT_END + 80
    for number in range(40):
        index = BOUNDARY_TONES[number % len(BOUNDARY_TONES)]
        case.tone(stream + number, index, AMPLITUDE, (1000 + 97 * number) & 0xFFFF)
    case.trigger(stream + 20)

    case.read(stream + OUT_END + 80, UNDERRUN_COUNT)
    case.end(stream + OUT_END + 120)

    found = boundaries(case)
    check(found[:4] == [b0, b1, b2, b3], "boundary: frames 0 to 3 moved to %s" % found[:4])
    check(len(found) == 6, "boundary: %d frames" % len(found))
    check(found[5] - (stream + 20) <= 6, "boundary: stream frame waited %d cycles"
          % (found[5] - stream - 20))
    return case, 0


# ============================================================================
# chirp
# ============================================================================

def chirp():
    rng = random.Random(4)
    case = Case("chirp")
    prologue(case, 0x1FF)

    # Tone 0 is steady, the others cross bin edges at various rates and
    # directions, including 127/128 and the wrap from 255 to 0
    plan = ((20.0, 0.0), (10.45, 0.01), (40.2, 0.13), (127.4, 0.05), (255.35, 0.06),
            (64.55, -0.02), (100.0, 0.6), (180.3, -0.37), (200.5, -0.001))
    for index, (position, rate) in enumerate(plan):
        case.program(UP - 20, index, phase=rng.getrandbits(32), frequency=bin_frequency(position),
                     amplitude=rng.randint(3000, 8000), chirp=bin_chirp(rate))

    start = UP + 100
    for number in range(23):
        case.trigger(start + 300 * number)
    last = start + 1 + 10 * FRAME
    case.read(last + OUT_END + 40, SATURATION_COUNT)
    case.end(last + OUT_END + 80)

    found = boundaries(case)
    check(len(found) == 11, "chirp has %d frames" % len(found))
    return case, 0


# ============================================================================
# placer
# ============================================================================

def placer():
    case = Case("placer")

    # Tone to bin plan at exact bin centres, phase 0 so the coefficient is
    # real and the saturation order is visible; tones 10 and 15 are disabled
    plan = {0: (5, 20000), 1: (133, 20000),
            2: (20, 25000), 3: (148, -25000), 4: (20, 25000),
            5: (60, 30000), 6: (61, 30000), 7: (60, 30000),
            8: (90, 30000), 9: (90, 30000), 10: (90, -32768), 11: (90, -20000),
            12: (218, 30000), 13: (90, 30000), 14: (218, -30000),
            15: (5, 32767), 16: (5, -32768),
            31: (100, 32767), 32: (228, 32767), 33: (100, 32767),
            62: (250, 32767), 63: (122, 32767)}
    enable = sum(1 << index for index in plan) & ~((1 << 10) | (1 << 15))
    prologue(case, enable)
    for index, (position, amplitude) in plan.items():
        case.program(UP - 20, index, phase=degrees(45) if index in (12, 13, 14) else 0,
                     frequency=bin_frequency(position), amplitude=amplitude)

    # Frames 0 and 1 place the plan; between frames 1 and 2 tones 0 to 4 move
    # by one bin, so frame 2 must not see frame 0's words in set X
    start = UP + 150
    for number in range(12):
        case.trigger(start + 300 * number)
    b0 = start + 1
    for index, (position, amplitude) in plan.items():
        if index <= 4:
            case.tone(b0 + FRAME + 200, index, FREQUENCY, bin_frequency(position + 1))

    # Frame 3 places nothing (mask cleared), frame 4 only tone 15 and 16
    case.write(b0 + 2 * FRAME + 300, TONE_ENABLE_LO, 0)
    case.write(b0 + 2 * FRAME + 300, TONE_ENABLE_HI, 0)
    case.write(b0 + 3 * FRAME + 300, TONE_ENABLE_LO, (1 << 15) | (1 << 16))
    case.write(b0 + 4 * FRAME + 300, TONE_ENABLE_LO, enable & 0xFFFFFFFF)
    case.write(b0 + 4 * FRAME + 300, TONE_ENABLE_HI, enable >> 32)

    last = b0 + 5 * FRAME
    case.read(last + OUT_END + 40, SATURATION_COUNT)
    case.end(last + OUT_END + 80)

    found = boundaries(case)
    check(found[0] == b0 and len(found) == 6, "placer: frames at %s" % found)
    check(all(b - a == FRAME for a, b in zip(found, found[1:])), "placer: frames not 680 apart")
    return case, 0


# ============================================================================
# fullscale
# ============================================================================

def fullscale():
    rng = random.Random(6)
    case = Case("fullscale")
    prologue(case, ALL_TONES)

    # Bins 32, 160, 96 and 224 sit at positions 4 to 7 and reach the corner
    # values below through saturating additions. After pass 1, position 5
    # holds about (-32767, -32767), which pass 2 multiplies by W^32, the
    # 45-degree twiddle, with a 17-bit pre-sum of -65534.
    corners = ((32, -32768, -32768), (160, 32767, 32767), (96, -32768, 32767), (224, 32767, -32768))
    index = 0
    for position, real, imaginary in corners:
        for angle, amplitude in ((0, real), (0, real), (90, imaginary), (90, imaginary)):
            case.program(UP - 20, index, phase=degrees(angle), frequency=bin_frequency(position),
                         amplitude=amplitude)
            index += 1

    # The rest at full scale on bins away from positions 0 to 7, half of
    # them at 45 degrees
    reserved = {0, 128, 64, 192, 32, 160, 96, 224}
    while index < 64:
        position = rng.randrange(256)
        if position in reserved:
            continue
        case.program(UP - 20, index, phase=degrees(45) if index % 2 else rng.getrandbits(32),
                     frequency=bin_frequency(position),
                     amplitude=rng.choice((32767, -32768, -32767)))
        index += 1

    # Output scale per frame: 1, 128, 192, 255.996, then 1 again; each is
    # written near f = 300, far from the output start at f = 693
    start = UP + 300
    for number in range(10):
        case.trigger(start + 300 * number)
    b0 = start + 1
    for number, scale in enumerate((0x8000, 0xC000, 0xFFFF, 0x0100)):
        case.write(b0 + (number + 1) * FRAME + 300, OUTPUT_SCALE, scale)

    last = b0 + 4 * FRAME
    case.read(last + OUT_END + 40, SATURATION_COUNT)
    case.read(last + OUT_END + 40, OUTPUT_SCALE)
    case.end(last + OUT_END + 80)

    found = boundaries(case)
    check(found == [b0 + number * FRAME for number in range(5)], "fullscale: frames at %s" % found)
    return case, 0


# ============================================================================
# counters
# ============================================================================

def counters():
    case = Case("counters")
    prologue(case, 0x3)

    # Tones 0 and 1 share bin 50 at full scale, so every frame saturates
    # in the placer (f = 8 to 20) and nowhere else
    case.program(UP - 20, 0, frequency=bin_frequency(50), amplitude=32767)
    case.program(UP - 20, 1, frequency=bin_frequency(50), amplitude=32767)

    # Two triggers in a row while dac_ready is low: the second is dropped
    stall = UP + 100
    case.ready(stall, 0)
    case.trigger(stall + 10)
    case.trigger(stall + 11)
    case.read(stall + 30, UNDERRUN_COUNT)
    case.ready(stall + 60, 1)

    # Frame 0 runs; read both counters when the block is quiet
    quiet = stall + 60 + OUT_END + 80
    case.read(quiet, UNDERRUN_COUNT)
    case.read(quiet, SATURATION_COUNT)

    # Clears of both counters while dac_ready is low, then read back
    stall = quiet + 40
    case.ready(stall, 0)
    case.write(stall + 2, UNDERRUN_COUNT, 0x12345678)
    case.write(stall + 2, SATURATION_COUNT, 0, strobe=0)
    case.read(stall + 2, UNDERRUN_COUNT)
    case.read(stall + 2, SATURATION_COUNT)
    case.ready(stall + 60, 1)

    # A trigger pending while stalled, then a trigger in every cycle for 40
    # cycles, each dropped and counted, with a clear written in the middle,
    # so the clear meets increments in both of its core cycles
    stall = stall + 100
    case.ready(stall, 0)
    case.trigger(stall + 4)
    for offset in range(10, 50):
        case.trigger(stall + offset)
    case.write(stall + 20, UNDERRUN_COUNT, 0)
    case.read(stall + 60, UNDERRUN_COUNT)
    case.ready(stall + 70, 1)

    # The pending trigger starts frame 1; clear SATURATION_COUNT at f = 400,
    # away from the placer's saturations, while dac_ready is low
    frame = stall + 71
    case.ready(frame + 396, 0)
    case.write(frame + 398, SATURATION_COUNT, 0)
    case.ready(frame + 430, 1)
    quiet = frame + OUT_END + 120
    case.read(quiet, SATURATION_COUNT)
    case.read(quiet, UNDERRUN_COUNT)

    # Register map: unmapped offsets, ignored address bits, byte strobes
    regs = quiet + 40
    case.read(regs, 0x14)
    case.read(regs, 0x40)
    case.read(regs, 0xFC)
    case.write(regs, 0x18, 0xFFFFFFFF)
    case.write(regs, 0x80, 0xFFFFFFFF)
    case.write(regs, TONE_ENABLE_LO, 0xA5A5A5A5, strobe=0x5)
    case.read(regs, TONE_ENABLE_LO)
    case.write(regs, TONE_ENABLE_LO | 0x3, 0x5A5A5A5A, strobe=0xA)
    case.read(regs, TONE_ENABLE_LO | 0x1)
    case.write(regs, TONE_ENABLE_HI | 0x2, 0x0000FF00, strobe=0x2)
    case.read(regs, TONE_ENABLE_HI)
    case.write(regs, OUTPUT_SCALE, 0xDEAD0000, strobe=0xC)
    case.read(regs, OUTPUT_SCALE)
    case.write(regs, OUTPUT_SCALE, 0x00000280, strobe=0x2)
    case.read(regs, OUTPUT_SCALE | 0x1)
    case.write(regs, OUTPUT_SCALE, 0xFFFFFFFF, strobe=0x0)
    case.read(regs, OUTPUT_SCALE)

    # Restore tones 0 and 1 only and run one more frame with the new scale
    case.write(regs + 200, TONE_ENABLE_LO, 0x3)
    case.write(regs + 200, TONE_ENABLE_HI, 0)
    case.trigger(regs + 260)
    case.read(regs + 260 + OUT_END + 60, SATURATION_COUNT)
    case.read(regs + 260 + OUT_END + 60, UNDERRUN_COUNT)
    case.end(regs + 260 + OUT_END + 120)

    found = boundaries(case)
    check(len(found) == 3, "counters has %d frames" % len(found))
    return case, 0


# ============================================================================
# dac24
# ============================================================================

def dac24():
    rng = random.Random(8)
    case = Case("dac24")
    prologue(case, 0xFFFF)
    for index in range(16):
        case.program(UP - 20, index, **random_tone(rng, 4000, 0.01))

    # One trigger per 128 samples at 24 MS/s, 133.33 / 24 x 128 = 711.11
    # cycles; the run ends while the DAC buffer still holds the last burst
    start = UP + 120
    triggers = [start + round(number * 6400 / 9) for number in range(7)]
    for cycle in triggers:
        case.trigger(cycle)
    case.read(triggers[-1] + OUT_END + 100, UNDERRUN_COUNT)
    case.end(triggers[-1] + OUT_END + 300)

    found = boundaries(case, FLAG_DAC_24MSPS)
    check(len(found) == 7, "dac24 has %d frames" % len(found))
    return case, FLAG_DAC_24MSPS


# ============================================================================
# reset_core
# ============================================================================

def reset_core():
    rng = random.Random(9)
    case = Case("reset_core")
    prologue(case, 0xFFFF, scale=0x0180)
    tones = [random_tone(rng, 4000, 0.01) for _ in range(16)]
    for index, tone in enumerate(tones):
        case.program(UP - 20, index, **tone)

    start = UP + 100
    b0 = start + 1
    case.trigger(start)
    case.trigger(start + 300)
    case.trigger(start + 600)

    # Reset during frame 1's IFFT (f = 300), with updates and AXI traffic
    # around it; in the first cycle after the pin rises a tone update, a
    # trigger (ignored, not up) and a counter read (SLVERR) are presented
    hit = b0 + FRAME + 300
    for number in range(12):
        case.tone(hit - 8 + number, number, AMPLITUDE, 1000 + 100 * number)
    case.read(hit - 20, TONE_ENABLE_LO)
    case.reset_core(hit, 0)
    case.write(hit + 4, OUTPUT_SCALE, 0x0140)
    release = hit + 12
    case.reset_core(release, 1)
    case.tone(release, 5, FREQUENCY, bin_frequency(30.0))
    case.trigger(release)
    case.read(release, UNDERRUN_COUNT)
    case.read(release + 10, SATURATION_COUNT)
    case.read(release + 20, TONE_ENABLE_LO)
    case.read(release + 20, OUTPUT_SCALE)

    # Memories are cleared, so the tones are programmed again once up
    up = release + 66
    for index, tone in enumerate(tones):
        case.program(up + 10, index, **tone)
    restart = up + 120
    case.trigger(restart)
    case.trigger(restart + 300)

    # Two triggers dropped behind the pending one, so the counter read below
    # returns a count other than zero
    case.trigger(restart + 310)
    case.trigger(restart + 320)

    # Reset in the middle of frame 1's output burst after the restart. The
    # pin falls in the core cycle before the clk_cfg edge that captures a
    # counter read, which must still see the core up (reset is synchronous).
    # rready stays low until the pin rises, so the counter's R response
    # waits through the whole reset.
    read = even(restart + 1 + FRAME + OUT_START + 58)
    hit = read + 3
    case.tone(hit - 3, 2, PHASE, degrees(30))
    counter = case.read(read, UNDERRUN_COUNT)
    case.reset_core(hit, 0)
    release = even(hit + 30)
    case.hold_ready(read - 20, read, True, True)
    case.hold_ready(read, release, rready=False)
    case.hold_ready(release, release + 2, rready=True)
    case.reset_core(release, 1)
    case.tone(release, 7, FREQUENCY, bin_frequency(90.0))
    case.trigger(release)
    first_access = case.read(release, SATURATION_COUNT)
    case.read(release + 80, UNDERRUN_COUNT)

    up = release + 66
    for index, tone in enumerate(tones[:8]):
        case.program(up + 10, index, **tone)
    restart = up + 60
    case.trigger(restart)
    case.read(restart + OUT_END + 60, UNDERRUN_COUNT)
    case.read(restart + OUT_END + 60, OUTPUT_SCALE)
    case.end(restart + OUT_END + 100)

    result = simulate(case, 0)
    found = result.boundaries
    check(len(found) == 5, "reset_core has %d frames: %s" % (len(found), found))
    number = case.number(counter)
    check(result.axi[number][0] < hit + 2 and result.taken_axi[number] == release
          and result.axi[number][1:3] == (1, tgen_model.OKAY) and result.axi[number][3] > 0,
          "reset_core: counter read %s taken in %s, not waiting through the reset"
          % (result.axi[number], result.taken_axi[number]))
    check(result.axi[case.number(first_access)][2] == tgen_model.SLVERR,
          "reset_core: first access after the reset not SLVERR")
    return case, 0


# ============================================================================
# reset_cfg
# ============================================================================

def reset_cfg():
    rng = random.Random(10)
    case = Case("reset_cfg")
    prologue(case, 0xFFFF, scale=0x0200)
    for index in range(16):
        case.program(UP - 20, index, **random_tone(rng, 4000, 0.01))

    start = UP + 100
    b0 = start + 1
    for number in range(19):
        case.trigger(start + 300 * number)

    # Reset during a write to TONE_ENABLE_LO, before it is accepted: the
    # write waits and completes after the reset
    hit = even(b0 + 300)
    case.write(hit, TONE_ENABLE_LO, 0x00FF)
    case.reset_cfg(hit - 2, 0)
    case.reset_cfg(hit + 20, 1)
    case.read(hit + 20, TONE_ENABLE_LO)
    case.read(hit + 20, OUTPUT_SCALE)
    case.write(hit + 40, TONE_ENABLE_LO, 0xFFFF)
    case.write(hit + 40, OUTPUT_SCALE, 0x0200)

    # Reset while a read of OUTPUT_SCALE waits for its response slot; the
    # reset lands after the response, mask and scale return to reset values
    hit = even(b0 + FRAME + 200)
    case.read(hit - 8, OUTPUT_SCALE)
    case.reset_cfg(hit - 4, 0)
    case.reset_cfg(hit + 16, 1)
    case.write(hit + 16, TONE_ENABLE_LO, 0xFFFF)
    case.write(hit + 16, OUTPUT_SCALE, 0x0200)

    # Pin low in the odd core cycle two before frame 3's boundary: the
    # synchronous reset clears the mask only after the boundary sampled it,
    # so frame 3 still places tones. Frame 4's burst is frame 3's tail
    # alone, frame 5's is silent, and the mask returns for frame 6.
    boundary = b0 + 3 * FRAME
    hit = boundary - 2 if boundary % 2 else boundary - 3
    case.reset_cfg(hit, 0)
    case.reset_cfg(hit + 13, 1)
    case.read(hit + 13, TONE_ENABLE_LO)
    case.write(boundary + 2 * FRAME + 300, TONE_ENABLE_LO, 0xFFFF)
    case.write(boundary + 2 * FRAME + 300, OUTPUT_SCALE, 0x0200)

    # Pin low in an odd core cycle just before frame 6's output phase
    # samples OUTPUT_SCALE; the synchronous reset reaches the register two
    # cycles after that sample, so frame 6 still leaves at the old scale
    sample = b0 + 6 * FRAME + OUT_START
    hit = sample - 4 if (sample - 4) % 2 else sample - 3
    case.reset_cfg(hit, 0)
    case.reset_cfg(hit + 21, 1)
    case.write(hit + 21, TONE_ENABLE_LO, 0xF0F0)
    case.read(hit + 31, OUTPUT_SCALE)

    last = b0 + 8 * FRAME
    case.read(last + OUT_END + 40, TONE_ENABLE_LO)
    case.end(last + OUT_END + 80)

    found = boundaries(case)
    check(found[:9] == [b0 + number * FRAME for number in range(9)], "reset_cfg: frames at %s" % found)
    return case, 0


# ============================================================================
# idle_start
# ============================================================================

def idle_start():
    rng = random.Random(11)
    case = Case("idle_start")
    prologue(case, 0xFF)
    for index in range(8):
        case.program(UP - 20, index, **random_tone(rng, 6000, 0.0))

    start = UP + 100
    case.trigger(start)

    # Idle, dac_ready low: four updates fill the queue, a fifth waits,
    # then the trigger; the four apply to the frame when dac_ready returns
    idle = start + OUT_END + 60
    case.ready(idle, 0)
    case.tone(idle + 4, 0, FREQUENCY, bin_frequency(50.0))
    case.tone(idle + 4, 1, AMPLITUDE, -7000 & 0xFFFF)
    case.tone(idle + 4, 2, PHASE, degrees(120))
    case.tone(idle + 4, 3, FREQUENCY, bin_frequency(180.0))
    case.tone(idle + 4, 4, AMPLITUDE, 7000)
    case.trigger(idle + 12)
    case.ready(idle + 50, 1)

    # Queue full when dac_ready returns, trigger in that same cycle
    idle = idle + 50 + OUT_END + 80
    case.ready(idle, 0)
    for number in range(4):
        case.tone(idle + 4, 5 + number % 3, AMPLITUDE, (2000 + 500 * number) & 0xFFFF)
    case.ready(idle + 30, 1)
    case.trigger(idle + 30)

    # Queue full with dac_ready high: four updates in the tone pass of a
    # frame, then a trigger while they wait for f = 130
    idle = idle + 30 + OUT_END + 80
    case.trigger(idle)
    for number in range(6):
        case.tone(idle + 20, number, PHASE, degrees(60 * number))
    case.trigger(idle + 40)
    case.read(idle + FRAME + OUT_END + 60, UNDERRUN_COUNT)
    case.end(idle + FRAME + OUT_END + 100)

    found = boundaries(case)
    check(len(found) == 5, "idle_start has %d frames: %s" % (len(found), found))
    return case, 0


# ============================================================================
# rounding
# ============================================================================

# A solved frame places one tone in each bin 4m + 1 (pass 7) or 4m + 3
# (pass 6), so every butterfly of that pass adds its product to zero. The
# tones set its input b = x[start + n] so that one part of the product lies
# on or next to the rounding point. In pass 7 the same b meets W^n in one
# lane and the quarter turn in the other, which places both products.

# Bin offset, start and spectrum gain per solved pass
SOLVED       = {7: (1, 128, 2), 6: (3, 192, 1)}

# Residues counted as near ties, and the part and residue aimed at
NEAR_TIES    = (0, 1, 32766, 32767)
TARGETS      = ((0, 0), (0, 32767), (1, 0), (1, 1), (1, 32767))
SOLVE_LIMIT  = 400
SOLVE_ROUNDS = 40

# Rounding constant of each product row, by quarter turn and part. The lane
# negates a product by its Booth digits, so every part adds 2^14 alone.
CONSTANTS    = {(False, 0): 0x4000, (True, 0): 0x4000, (False, 1): 0x4000, (True, 1): 0x4000}


def exact_product(b, index, quarter=False):
    wr, wi = tgen_model.twiddle(index, quarter)
    return (b[0] * wr - b[1] * wi, b[0] * wi + b[1] * wr)


# Outputs of a butterfly whose first input is zero
def halves(b, index, quarter=False, shift=(0, 0)):
    product = [(value + ifft_trace.ROUND + moved) >> 15
               for value, moved in zip(exact_product(b, index, quarter), shift)]
    return tuple((value + 1) >> 1 for value in product), tuple((1 - value) >> 1 for value in product)


# Window products of the pass-7 outputs of cycle n
def window_products(n, plain, quarter, plain_shift=(0, 0), quarter_shift=(0, 0)):
    values = {}
    values[n], values[n + 128] = halves(plain, n, False, plain_shift)
    values[n + 64], values[n + 192] = halves(quarter, n, True, quarter_shift)
    return [tgen_model.rmul(tgen_model.WINDOW[m], value)[0]
            for m in sorted(values) for value in values[m]]


# Constant change that moves a placed product by one LSB
def nudge(exact, part):
    shift = [0, 0]
    shift[part] = -2 if ifft_trace.residue(exact[part]) < 2 else 2
    return tuple(shift)


# Number of placed products whose one-LSB rounding change reaches the DAC
def visible(stage, n, b, part):
    if stage == 7:
        plain_exact, quarter_exact = exact_product(b, n), exact_product(b, n, True)
        base = window_products(n, b, b)
        return ((window_products(n, b, b, plain_shift=nudge(plain_exact, part)) != base)
                + (window_products(n, b, b, quarter_shift=nudge(quarter_exact, 1 - part)) != base))
    upper, lower = halves(b, 2 * n)
    shift = nudge(exact_product(b, 2 * n), part)
    moved_upper, moved_lower = halves(b, 2 * n, shift=shift)
    return int(window_products(n, upper, lower) != window_products(n, moved_upper, moved_lower))


# Every b inside SOLVE_LIMIT that puts one part of b W^index at the residue
def solutions(index, part, target):
    wr, wi = tgen_model.twiddle(index, False)
    first, second = (wr, -wi) if part == 0 else (wi, wr)
    if first == 0:
        return []
    zeros = (first & -first).bit_length() - 1
    step = 1 << (15 - zeros)
    inverse = pow(first >> zeros, -1, step)
    wanted = target - ifft_trace.ROUND

    found = []
    for bi in range(-SOLVE_LIMIT, SOLVE_LIMIT + 1):
        rest = (wanted - bi * second) % (1 << 15)
        if rest % (1 << zeros):
            continue
        start = ((rest >> zeros) * inverse) % step
        for br in range(start - (SOLVE_LIMIT // step + 1) * step, SOLVE_LIMIT, step):
            if br * br + bi * bi < SOLVE_LIMIT * SOLVE_LIMIT:
                found.append((br, bi))
    return found


def choose_goal(stage, shift):
    goal = [None] * 64
    for n in range(64):
        index = n if stage == 7 else 2 * n
        for choice in range(len(TARGETS)):
            part, target = TARGETS[(n // 2 + shift + choice) % len(TARGETS)]
            best = None
            for b in solutions(index, part, target):
                score = (visible(stage, n, b, part), -(b[0] * b[0] + b[1] * b[1]))
                if best is None or score > best[0]:
                    best = (score, b)
            if best is not None:
                goal[n] = best[1]
                break
    return goal


def tone_for(bin_index, value):
    angle = round(cmath.phase(value) / (2 * math.pi) * 1024)
    best = None
    for index in (angle - 1, angle, angle + 1):
        phase = (index % 1024) << 22
        cr, ci = tgen_model.tone_advance(phase, bin_index << 24, 32767, 0)[3]
        nearest = round(abs(value) * 32767 / max(1.0, math.hypot(cr, ci)))
        for amplitude in range(nearest - 2, nearest + 3):
            amplitude = max(-32768, min(32767, amplitude))
            cr, ci = tgen_model.tone_advance(phase, bin_index << 24, amplitude, 0)[3]
            distance = abs(complex(cr, ci) - value)
            if best is None or distance < best[0]:
                best = (distance, (phase, bin_index << 24, amplitude, 0))
    return best[1]


def transform_64(values):
    return [sum(values[n] * cmath.exp(-2j * math.pi * m * n / 64) for n in range(64))
            for m in range(64)]


# The spectrum starts as gain x DFT(b). The rounding of the coefficients and
# of the earlier passes is fed back at half weight, and the round with the
# most exact values of b is kept.
def solved_tones(stage, shift):
    offset, start, gain = SOLVED[stage]
    goal = choose_goal(stage, shift)
    wanted = [complex(*b) if b else 0j for b in goal]
    spectrum = [gain * value for value in transform_64(wanted)]

    best = None
    for _ in range(SOLVE_ROUNDS):
        tones = [tone_for(4 * m + offset, value) for m, value in enumerate(spectrum)]
        x, _ = ifft_trace.transform(ifft_trace.spectrum(tones), stages=stage)
        error = [complex(*x[start + n]) - wanted[n] if goal[n] else 0j for n in range(64)]
        hits = sum(1 for n in range(64) if goal[n] and error[n] == 0)
        if best is None or hits > best[0]:
            best = (hits, tones)
        correction = transform_64(error)
        spectrum = [value - gain * correction[m] / 2 for m, value in enumerate(spectrum)]
    return best[1]


# Positions 0 to 63 hold 16384 or 16385 below 32 and -16384 or -16383
# above, in both parts. Each W^0 product of passes 0 to 5 meets one of these
# values, because a butterfly of two of them returns one of them again.
def pyramid_tones():
    amplitudes = {}
    for amplitude in range(-23173, 23174):
        amplitudes.setdefault(tgen_model.rmul(amplitude, tgen_model.QUARTER[128])[0], amplitude)

    tones = []
    for position in range(64):
        if position < 32:
            value = 16384 if position & 8 else 16385
        else:
            value = -16384 if position & 8 else -16383
        tones.append((degrees(45), tgen_model.bitrev(position, 8) << 24, amplitudes[value], 0))
    return tones


def near_tie_counts(spectra):
    counts = collections.Counter()
    for bins in spectra:
        for product in ifft_trace.transform(bins)[1]:
            if ifft_trace.residue(product.exact) in NEAR_TIES:
                counts[product.lane, product.stage, product.quarter] += 1
    return counts


def rounding_frames():
    return ([solved_tones(7, shift) for shift in range(3)]
            + [solved_tones(6, 0), pyramid_tones()])


def rounding():
    frames = rounding_frames()
    case = Case("rounding")
    prologue(case, ALL_TONES)
    for index, tone in enumerate(frames[0]):
        case.program(UP - 20, index, *tone)

    # All tones rewritten at f = 150 for the next frame, its trigger at
    # f = 400, and a last frame without tones for the tail
    start = UP + 300
    b0 = start + 1
    case.trigger(start)
    for number, tones in enumerate(frames[1:]):
        boundary = b0 + number * FRAME
        for index, tone in enumerate(tones):
            case.program(boundary + 150, index, *tone)
        case.trigger(boundary + 400)
    last = b0 + (len(frames) - 1) * FRAME
    case.write(last + 150, TONE_ENABLE_LO, 0)
    case.write(last + 150, TONE_ENABLE_HI, 0)
    case.trigger(last + 400)
    case.read(last + FRAME + OUT_END + 40, SATURATION_COUNT)
    case.end(last + FRAME + OUT_END + 80)

    result = simulate(case, 0)
    check(result.boundaries == [b0 + number * FRAME for number in range(len(frames) + 1)],
          "rounding: frames at %s" % result.boundaries)

    # The trace must agree with the model before it judges the run
    spectra = [ifft_trace.spectrum(tones) for tones in frames] + [[(0, 0)] * 256]
    expected = list(ifft_trace.bursts(spectra))
    check(list(result.dac) == [sample for burst in expected for sample in burst],
          "rounding: trace and model disagree")

    counts = near_tie_counts(spectra)
    for lane in range(2):
        check(min(counts[lane, 7, True], counts[lane, 7, False], counts[lane, 6, False]) >= 20,
              "rounding: lane %d has few near ties in passes 6 and 7" % lane)
        check(sum(counts[lane, stage, False] for stage in range(6)) >= 20,
              "rounding: lane %d has few near ties in passes 0 to 5" % lane)

    # Every bit of every rounding constant, in each lane, must reach the DAC
    for lane in range(2):
        for (quarter, part), constant in CONSTANTS.items():
            for bit in range(15):
                fault = (lane, quarter, part)
                shift = (constant ^ (1 << bit)) - constant
                faulty = ifft_trace.bursts(spectra, lambda *key: shift if key == fault else 0)
                check(any(burst != clean for burst, clean in zip(faulty, expected)),
                      "rounding: bit %d of constant %s not seen" % (bit, fault))
    return case, 0


# ============================================================================
# axi_collision
# ============================================================================

# Pairs that must be accepted in one clk_cfg cycle, so both respond together
def same_cycle(case, result, pairs, name):
    for write, read in pairs:
        first, second = result.axi[case.number(write)], result.axi[case.number(read)]
        check(first[0] == second[0], "%s: pair at cycle %d answered in %d and %d"
              % (name, write[0], first[0], second[0]))


def axi_collision():
    rng = random.Random(12)
    case = Case("axi_collision")
    prologue(case, 0xFF)
    for index in range(6):
        case.program(UP - 20, index, **random_tone(rng, 4000, 0.0))

    # Tones 6 and 7 share bin 50 at full scale, so every frame that places
    # both saturates in the placer
    case.program(UP - 20, 6, frequency=bin_frequency(50), amplitude=32767)
    case.program(UP - 20, 7, frequency=bin_frequency(50), amplitude=32767)

    start = UP + 100
    b0 = start + 1
    for number in range(8):
        case.trigger(start + 300 * number)

    # Read and write of TONE_ENABLE_LO in one cycle, in both orders, then
    # with the read one clk_cfg cycle after and one before the write
    pairs = []
    cycle = even(b0 + 200)
    pairs.append((case.write(cycle, TONE_ENABLE_LO, 0x3F), case.read(cycle, TONE_ENABLE_LO, overlap=True)))
    case.read(cycle + 20, TONE_ENABLE_LO)
    cycle += 100
    read = case.read(cycle, TONE_ENABLE_LO)
    pairs.append((case.write(cycle, TONE_ENABLE_LO, 0xF3, overlap=True), read))
    cycle += 100
    case.write(cycle, TONE_ENABLE_LO, 0xCF)
    after = case.read(cycle + 2, TONE_ENABLE_LO, overlap=True)
    cycle += 100
    before = case.read(cycle, TONE_ENABLE_LO)
    case.write(cycle + 2, TONE_ENABLE_LO, 0xFC, overlap=True)
    case.read(cycle + 20, TONE_ENABLE_LO)

    # TONE_ENABLE_HI with two byte strobes, and OUTPUT_SCALE with the upper
    # half set, each met by a read in the same cycle
    cycle = even(b0 + FRAME + 200)
    pairs.append((case.write(cycle, TONE_ENABLE_HI, 0xA5ABCD5A, strobe=0x6),
                  case.read(cycle, TONE_ENABLE_HI, overlap=True)))
    case.read(cycle + 20, TONE_ENABLE_HI)
    cycle += 100
    pairs.append((case.write(cycle, OUTPUT_SCALE, 0xFFFF0180), case.read(cycle, OUTPUT_SCALE, overlap=True)))
    case.read(cycle + 20, OUTPUT_SCALE)

    # Six writes and six reads of OUTPUT_SCALE on both channels at once, in
    # step and then with the reads one clk_cfg cycle behind
    cycle = even(b0 + 2 * FRAME + 200)
    scales = [0x0100 + 0x20 * number for number in range(6)]
    stream = []
    for scale in scales:
        stream.append((case.write(cycle, OUTPUT_SCALE, scale, overlap=True),
                       case.read(cycle, OUTPUT_SCALE, overlap=True)))
    pairs.extend(stream)
    cycle += 100
    for scale in (0x0240, 0x0200, 0x01C0, 0x0180, 0x0140, 0x00C0):
        case.write(cycle, OUTPUT_SCALE, scale, overlap=True)
        case.read(cycle + 2, OUTPUT_SCALE, overlap=True)

    # Counters read and cleared in one cycle once the frames are over; the
    # SATURATION_COUNT clear has no strobes
    quiet = b0 + 4 * FRAME + OUT_END + 60
    counters = (case.read(quiet, UNDERRUN_COUNT), case.write(quiet, UNDERRUN_COUNT, 0, overlap=True))
    pairs.append(counters[::-1])
    case.read(quiet + 20, UNDERRUN_COUNT)
    saturation = (case.write(quiet + 40, SATURATION_COUNT, 0xFFFFFFFF, strobe=0),
                  case.read(quiet + 40, SATURATION_COUNT, overlap=True))
    pairs.append(saturation)
    case.read(quiet + 60, SATURATION_COUNT)

    # One more frame with the mask and scale left by the collisions
    case.trigger(quiet + 100)
    case.read(quiet + 100 + OUT_END + 40, TONE_ENABLE_LO)
    case.read(quiet + 100 + OUT_END + 40, OUTPUT_SCALE)
    case.end(quiet + 100 + OUT_END + 80)

    # Both responses are taken at once around each pair, since a response
    # left waiting on one channel would split it
    for write, _ in pairs:
        case.hold_ready(write[0] - 20, write[0] + 12, True, True)
    case.hold_ready(stream[0][0][0] - 20, stream[0][0][0] + 60, True, True)

    result = simulate(case, 0)
    same_cycle(case, result, pairs, "axi_collision")
    check(result.boundaries[:5] == [b0 + number * FRAME for number in range(5)],
          "axi_collision: frames at %s" % result.boundaries)
    value = lambda record: result.axi[case.number(record)][3]
    check([value(read) for _, read in pairs[:2]] == [0xFF, 0x3F], "axi_collision: reads not old")
    check((value(after), value(before)) == (0xCF, 0xCF), "axi_collision: neighbour reads moved")
    check([value(read) for _, read in stream] == [0x0180] + scales[:-1], "axi_collision: stream moved")
    check(value(counters[0]) > 0 and value(saturation[1]) > 0, "axi_collision: counters were zero")
    check(all(result.axi[case.number(read)][1] for _, read in pairs), "axi_collision: unchecked read")
    return case, 0


# ============================================================================
# reset_cfg_axi
# ============================================================================

# Pin low for `cycles` clk_cfg cycles from the start of clk_cfg cycle k
def cfg_pulse(case, k, cycles):
    case.reset_cfg(2 * k, 0)
    case.reset_cfg(2 * (k + cycles), 1)


def restore(case, cycle, enable, scale):
    case.write(cycle, TONE_ENABLE_LO, enable)
    case.write(cycle, OUTPUT_SCALE, scale)


def reset_cfg_axi():
    rng = random.Random(13)
    case = Case("reset_cfg_axi")
    prologue(case, 0xFF, scale=0x0200)
    for index in range(8):
        case.program(UP - 20, index, **random_tone(rng, 4000, 0.01))

    start = UP + 100
    b0 = start + 1
    for number in range(17):
        case.trigger(start + 300 * number)
    case.write(b0 + 100, TONE_ENABLE_HI, 0x12345678)
    case.write(b0 + 100, TONE_ENABLE_LO, 0xFFFF00FF)
    case.write(b0 + 100, OUTPUT_SCALE, 0x0340)

    # Write with its address only, and a read accepted in the cycle before
    # the slave enters reset. The read's response is lost. The data comes
    # after the reset, so the write lands on the reset value of the scale.
    k = even(b0 + 300) // 2
    lost = [case.read(2 * k, TONE_ENABLE_HI)]
    case.write(2 * k, OUTPUT_SCALE, 0x000000C0, strobe=0x1, overlap=True, data_delay=10)
    cfg_pulse(case, k, 4)
    scale = case.read(2 * k + 40, OUTPUT_SCALE)
    case.read(2 * k + 40, TONE_ENABLE_HI)
    case.read(2 * k + 40, TONE_ENABLE_LO)
    case.write(2 * k + 60, TONE_ENABLE_LO, 0xFFFF00FF)
    case.write(2 * k + 60, TONE_ENABLE_HI, 0x12345678)

    # Data only, and again a read in flight. The address comes while the
    # slave is in reset, and the write is accepted once it runs again.
    k = even(b0 + FRAME + 300) // 2
    lost.append(case.read(2 * k, OUTPUT_SCALE))
    case.write(2 * k, TONE_ENABLE_LO, 0x0000003C, strobe=0x1, overlap=True, address_delay=6)
    cfg_pulse(case, k, 8)
    enable = case.read(2 * k + 40, TONE_ENABLE_LO)
    case.read(2 * k + 40, TONE_ENABLE_HI)
    case.read(2 * k + 40, OUTPUT_SCALE)
    restore(case, 2 * k + 60, 0xFF, 0x0280)
    case.write(2 * k + 60, TONE_ENABLE_HI, 0x12345678)

    # Reads of TONE_ENABLE_HI with the pin low one clk_cfg cycle earlier
    # (not accepted, answered after the reset) and one cycle later (answered
    # before it)
    k = even(b0 + 2 * FRAME + 300) // 2
    early = case.read(2 * k, TONE_ENABLE_HI)
    cfg_pulse(case, k - 1, 4)
    restore(case, 2 * k + 40, 0xFF, 0x0280)
    case.write(2 * k + 40, TONE_ENABLE_HI, 0x12345678)
    k += 40
    late = case.read(2 * k, TONE_ENABLE_HI)
    cfg_pulse(case, k + 1, 4)
    restore(case, 2 * k + 40, 0xFF, 0x0280)

    # A clear of UNDERRUN_COUNT accepted just before the reset loses its
    # response but still clears, while a read of the counter is in flight
    k = even(b0 + 3 * FRAME + 300) // 2
    count = case.read(2 * k - 40, UNDERRUN_COUNT)
    lost.append(case.write(2 * k, UNDERRUN_COUNT, 0))
    lost.append(case.read(2 * k, UNDERRUN_COUNT, overlap=True))
    cfg_pulse(case, k, 4)
    cleared = case.read(2 * k + 40, UNDERRUN_COUNT)
    restore(case, 2 * k + 40, 0xFF, 0x0200)

    # An accepted write of OUTPUT_SCALE loses its response and the scale
    # returns to its reset value with the rest
    k = even(b0 + 4 * FRAME + 300) // 2
    lost.append(case.write(2 * k, OUTPUT_SCALE, 0x0300))
    cfg_pulse(case, k, 4)
    case.read(2 * k + 40, OUTPUT_SCALE)
    case.write(2 * k + 40, TONE_ENABLE_LO, 0xFF)

    # A B response, then an R response, waits with its ready low through a
    # reset. The response is withdrawn, and a read presented in the cycle the
    # pin rises returns the reset value.
    waited = []
    first_access = []
    for frame, address in ((5, OUTPUT_SCALE), (6, TONE_ENABLE_LO)):
        k = even(b0 + frame * FRAME + 300) // 2
        release = k + 10
        if address == OUTPUT_SCALE:
            waited.append(case.write(2 * k, OUTPUT_SCALE, 0x0300))
            case.hold_ready(2 * k - 20, 2 * k, True, True)
            case.hold_ready(2 * k, 2 * release + 8, bready=False)
        else:
            waited.append(case.read(2 * k, TONE_ENABLE_LO))
            case.hold_ready(2 * k - 20, 2 * k, True, True)
            case.hold_ready(2 * k, 2 * release + 8, rready=False)
        cfg_pulse(case, k + 6, release - k - 6)
        first_access.append((release, case.read(2 * release, address)))
        restore(case, 2 * release + 40, 0xFF, 0x0200)

    last = b0 + 8 * FRAME
    case.read(last + OUT_END + 40, TONE_ENABLE_LO)
    case.read(last + OUT_END + 40, OUTPUT_SCALE)
    case.read(last + OUT_END + 40, UNDERRUN_COUNT)
    case.end(last + OUT_END + 80)

    result = simulate(case, 0)
    check(result.boundaries[:9] == [b0 + number * FRAME for number in range(9)],
          "reset_cfg_axi: frames at %s" % result.boundaries)
    check(sorted(result.dropped_axi) == sorted(case.number(record) for record in lost),
          "reset_cfg_axi: lost responses %s" % result.dropped_axi)
    response = lambda record: result.axi[case.number(record)]
    check(response(scale)[3] == 0x01C0 and response(enable)[3] == 0x003C,
          "reset_cfg_axi: held writes not on reset values")
    check(response(early)[3] == 0 and response(late)[3] == 0x12345678,
          "reset_cfg_axi: neighbour reads moved")
    check(response(count)[3] > 0 and response(cleared)[2:] == (tgen_model.OKAY, 0),
          "reset_cfg_axi: clear not seen")
    check(sorted(result.withdrawn_axi) == sorted(case.number(record) for record in waited),
          "reset_cfg_axi: withdrawn responses %s" % result.withdrawn_axi)
    check([response(read)[0] for _, read in first_access] == [2 * (d + 4) for d, _ in first_access],
          "reset_cfg_axi: first accesses after the reset not answered in cycle d + 4")
    check([response(read)[2:] for _, read in first_access] == [(tgen_model.OKAY, 0x0100),
                                                               (tgen_model.OKAY, 0)],
          "reset_cfg_axi: first accesses after the reset not on reset values")
    return case, 0


# ============================================================================
# Main
# ============================================================================

RUNS = {
    "workload":   workload,
    "stalls":     stalls,
    "boundary":   boundary,
    "chirp":      chirp,
    "placer":     placer,
    "fullscale":  fullscale,
    "counters":   counters,
    "dac24":      dac24,
    "reset_core": reset_core,
    "reset_cfg":  reset_cfg,
    "idle_start": idle_start,
    "rounding":   rounding,
    "axi_collision": axi_collision,
    "reset_cfg_axi": reset_cfg_axi,
}


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/<run>/ for the tgen bench")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to build (default all)")
    arguments = parser.parse_args()

    for name in arguments.runs:
        check(name in RUNS, "unknown run " + name)
        case, flags = RUNS[name]()
        directory = ROOT / "tests" / "cases" / name
        directory.mkdir(parents=True, exist_ok=True)
        result = tgen_model.write_case(str(directory), case.events(), flags | FLAG_PIPELINE)
        for path in sorted(directory.glob("*.hex")):
            lines = path.read_text().splitlines(keepends=True)
            lines = [line for line in lines if not line.startswith("//")]
            path.write_text("// Generated by tests/gen_cases.py with model/tgen_model.py, do not edit\n"
                            + "".join(lines))

        # Every burst leaves well before END, since the DAC latency is not
        # part of the comparison; only a core reset may cut a burst
        end = case.events()[-1][0]
        cut = any(kind == RSTCORE and cycle > RELEASE for cycle, kind, _ in case.records)
        check(not result.dac_cycles or result.dac_cycles[-1] <= end - 20,
              "%s: DAC sample in cycle %d, END in %d" % (name, result.dac_cycles[-1], end))
        check(cut or len(result.dac) % 128 == 0, "%s: %d DAC samples" % (name, len(result.dac)))
        waited = sum(1 for number, response in enumerate(result.axi)
                     if result.taken_axi[number] is None or result.taken_axi[number] > response[0])
        held = result.held_back_axi
        print("gen_cases: %-13s %5d events, %5d cycles, %2d frames, %4d samples, "
              "%3d responses waited, requests held %d/%d"
              % (name, len(case.events()), end, len(result.boundaries), len(result.dac), waited,
                 held[tgen_model.AXIWR], held[tgen_model.AXIRD]))


if __name__ == "__main__":
    main()
