# ==============================================================================
# test_model.py
# Tests of the tgen reference model and its checks
# ==============================================================================

import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / 'model'))

import checks as ck          # noqa: E402
import tgen_model as tm      # noqa: E402

BIN = ck.BIN
WRONG_BANKS = [0x7E, 0x3F, 0x5F]


def steady_run(tones, frames, scale=0x100, options=None):
    stimulus = ck.steady_stimulus(tones, frames, scale)
    return stimulus, tm.simulate(stimulus.events, 0, options)


def random_tones(seed, count, amplitude):
    generator = random.Random(seed)
    return [(index, generator.getrandbits(32), generator.getrandbits(32),
             generator.randint(-amplitude, amplitude), generator.getrandbits(32))
            for index in range(count)]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def test_tables():
    assert tm.QUARTER[0] == 0 and tm.QUARTER[256] == 32767
    assert tm.COS[0] == 32767 and tm.SIN[0] == 0 and tm.SIN[64] == 32767
    assert all(tm.WINDOW[255 - m] == tm.WINDOW[m] for m in range(128))

    # Every entry must sit clear of a rounding tie, so the double-precision
    # sine cannot round the other way.
    values = ([32768 * math.sin(math.pi * j / 512) for j in range(257)]
              + [32768 * math.cos(2 * math.pi * t / 256) for t in range(128)]
              + [32768 * math.sin(2 * math.pi * t / 256) for t in range(128)]
              + [32768 * math.sin(math.pi * (m + 0.5) / 256) for m in range(256)])
    assert min(abs(value - math.floor(value) - 0.5) for value in values) > 1e-6


# ------------------------------------------------------------------------------
# DR4 banked layout
# ------------------------------------------------------------------------------

def test_layout_check_passes():
    ck.check_layout()


@pytest.mark.parametrize('bank_bits', WRONG_BANKS)
@pytest.mark.parametrize('part', [ck.check_word_maps, ck.check_pass_order, ck.check_banked_result])
def test_layout_check_fails_on_wrong_bank_function(part, bank_bits):
    with pytest.raises(ck.CheckFailure):
        part(tm.Layout(bank_bits))


def test_banked_model_matches_plain_frames():
    tones = random_tones(3, 64, 32767)
    _, result = steady_run(tones, 5, scale=0x0300)
    assert result.saturations > 0
    ck.check_plain_frames(result.dac, tones, 5, 0x0300)


def test_plain_frames_check_fails_on_wrong_sample():
    tones = random_tones(4, 8, 3000)
    _, result = steady_run(tones, 2)
    dac = list(result.dac)
    dac[200] = (dac[200][0] + 1, dac[200][1])
    with pytest.raises(ck.CheckFailure):
        ck.check_plain_frames(dac, tones, 2)


# ------------------------------------------------------------------------------
# DR1 tone fidelity
# ------------------------------------------------------------------------------

TONES = {
    'steady':      (int(10.3 * BIN), 0),
    'slow_chirp':  (int(10.3 * BIN), int(0.01 * BIN)),
    'fast_chirp':  (int(10.3 * BIN), int(0.25 * BIN)),
    'falling':     (int(10.3 * BIN), -int(0.13 * BIN) & tm.MASK32),
}


@pytest.mark.parametrize('name', sorted(TONES))
def test_tone_fidelity(name):
    frequency, chirp = TONES[name]
    dac = ck.run_tone(0x12345678, frequency, 30000, chirp, 40)
    errors = ck.check_tone_fidelity(dac, 0x12345678, frequency, 30000, chirp, frames=40)
    bins = {((frequency + n * chirp + (1 << 23)) & tm.MASK32) >> 24 for n in range(40)}
    assert len(errors) == 39 * 128
    if chirp:
        assert len(bins) > 1


@pytest.mark.parametrize('name', ['steady', 'slow_chirp', 'fast_chirp'])
def test_tone_fidelity_fails_with_old_phase_rule(name):
    frequency, chirp = TONES[name]
    dac = ck.run_tone(0x12345678, frequency, 30000, chirp, 40, tm.Options(centre_phase=False))
    with pytest.raises(ck.CheckFailure):
        ck.check_tone_fidelity(dac, 0x12345678, frequency, 30000, chirp, frames=40)


# ------------------------------------------------------------------------------
# Single tone against a floating-point IFFT
# ------------------------------------------------------------------------------

@pytest.mark.parametrize('bin_index, phase', [(0, 0), (1, 0x40000000), (37, 0x12345678),
                                              (128, 0x9ABCDEF0), (200, 0xFEDCBA98), (255, 7)])
def test_single_tone_matches_float_ifft(bin_index, phase):
    _, result = steady_run([(0, phase, bin_index * BIN, 32767, 0)], 4)
    ck.check_single_tone(result.dac, phase, bin_index, 32767, 4)


def test_single_tone_check_fails_on_wrong_sample():
    _, result = steady_run([(0, 0, 37 * BIN, 32767, 0)], 3)
    dac = list(result.dac)
    dac[300] = (dac[300][0], dac[300][1] - 5)
    with pytest.raises(ck.CheckFailure):
        ck.check_single_tone(dac, 0, 37, 32767, 3)


# ------------------------------------------------------------------------------
# Output FIFO under random dac_ready
# ------------------------------------------------------------------------------

def test_fifo_depth_under_random_ready():
    assert ck.check_fifo_depth(range(24)) == 2


@pytest.mark.parametrize('options', [tm.Options(stall_delay=2), tm.Options(hold_pushes=False)],
                         ids=['late_stall', 'pushes_not_held'])
def test_fifo_depth_check_fails_on_wrong_stall(options):
    with pytest.raises(ck.CheckFailure):
        ck.check_fifo_depth(range(4), options)


# ------------------------------------------------------------------------------
# AXI4-Lite slave
# ------------------------------------------------------------------------------

def register_stimulus():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_read(20, tm.UNDERRUN_COUNT)
    stimulus.axi_write(20, tm.SATURATION_COUNT, 0)
    stimulus.axi_write(100, tm.TONE_ENABLE_LO, 0x11223344, 0x5)
    stimulus.axi_read(100, tm.TONE_ENABLE_LO)
    stimulus.axi_write(100, tm.OUTPUT_SCALE + 3, 0xABCD1234, 0xE)
    stimulus.axi_read(100, tm.OUTPUT_SCALE)
    stimulus.axi_write(100, 0x14, 0xFFFFFFFF)
    stimulus.axi_read(100, 0x80)
    stimulus.axi_read(100, tm.UNDERRUN_COUNT + 2)
    stimulus.axi_write(100, tm.TONE_ENABLE_HI, 0xFFFFFFFF, 0x8)
    stimulus.axi_read(100, tm.TONE_ENABLE_HI)
    stimulus.axi_read(300, tm.SATURATION_COUNT)
    stimulus.end(400)
    return stimulus


def test_axi_register_map_and_timing():
    stimulus = register_stimulus()
    result = tm.simulate(stimulus.events)
    ck.check_axi_responses(stimulus.events, result.axi)

    assert result.axi[0] == (24, 1, tm.SLVERR, 0)
    assert result.axi[1][:3] == (30, 0, tm.SLVERR)
    assert result.axi[2] == (104, 0, tm.OKAY, 0)
    assert result.axi[3] == (110, 1, tm.OKAY, 0x00220044)
    assert result.axi[5] == (122, 1, tm.OKAY, 0x1200)
    assert result.axi[6][2] == tm.SLVERR and result.axi[7][2:] == (tm.SLVERR, 0)
    assert result.axi[8][2:] == (tm.OKAY, 0)
    assert result.axi[10][3] == 0xFF000000
    assert result.axi[11] == (304, 1, tm.OKAY, 0)


def test_axi_check_fails_on_wrong_response():
    stimulus = register_stimulus()
    result = tm.simulate(stimulus.events)
    for number, change in [(2, lambda r: (r[0] + 2,) + r[1:]),
                           (3, lambda r: r[:3] + (r[3] ^ 1,)),
                           (0, lambda r: r[:2] + (tm.OKAY, 0))]:
        axi = list(result.axi)
        axi[number] = change(axi[number])
        with pytest.raises(ck.CheckFailure):
            ck.check_axi_responses(stimulus.events, axi)


# Two writes presented together under FLAG_PIPELINE, bready low from cycle 20
# to 40. The first B shows in clk_cfg cycle 12 and is taken in 20, so the
# second write, presented from 12, is accepted in 22 and answered in 23.
def test_b_response_waits_for_bready():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.response_ready(20, False, True).response_ready(40, True, True)
    stimulus.axi_write(20, tm.TONE_ENABLE_LO, 0x5)
    stimulus.axi_write(20, tm.OUTPUT_SCALE, 0x0300)
    stimulus.axi_read(20, tm.OUTPUT_SCALE)
    stimulus.end(120)
    result = tm.simulate(stimulus.events, tm.FLAG_PIPELINE)

    assert result.axi[0] == (24, 0, tm.OKAY, 0)
    assert result.taken_axi[0] == 40
    assert result.axi[1] == (46, 0, tm.OKAY, 0)
    assert result.held_back_axi[tm.AXIWR] == 9
    assert result.axi[2] == (50, 1, tm.OKAY, 0x0300)


# A read of OUTPUT_SCALE waits with rready low while a write changes the
# register, and keeps the value it captured
def test_r_response_keeps_its_data():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.response_ready(20, True, False).response_ready(60, True, True)
    stimulus.axi_read(20, tm.OUTPUT_SCALE)
    stimulus.axi_read(20, tm.TONE_ENABLE_LO)
    stimulus.axi_write(20, tm.OUTPUT_SCALE, 0x0280, overlap=True)
    stimulus.end(120)
    result = tm.simulate(stimulus.events, tm.FLAG_PIPELINE)

    assert result.axi[0] == (24, 1, tm.OKAY, 0x0100)
    assert result.taken_axi[0] == 60
    assert result.axi[1] == (66, 1, tm.OKAY, 0)
    assert result.axi[2] == (24, 0, tm.OKAY, 0)


# Without FLAG_PIPELINE the next write is presented only from clk_cfg cycle
# 21, after the response is taken, and the slave answers it as before
def test_transfers_in_turn_without_pipeline():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.response_ready(20, False, True).response_ready(40, True, True)
    stimulus.axi_write(20, tm.TONE_ENABLE_LO, 0x5)
    stimulus.axi_write(20, tm.OUTPUT_SCALE, 0x0300)
    stimulus.end(120)
    result = tm.simulate(stimulus.events)

    assert result.taken_axi[0] == 40
    assert result.axi[1] == (46, 0, tm.OKAY, 0)
    assert result.held_back_axi[tm.AXIWR] == 0


# A B and an R response wait through a configuration reset with the pin low
# in clk_cfg cycle 16. Both are shown, then withdrawn from cycle 18, and a
# read presented as the pin rises in cycle 20 is answered in 24 with the
# reset value.
def test_waiting_responses_withdrawn_by_configuration_reset(tmp_path):
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.response_ready(20, False, False)
    stimulus.axi_write(20, tm.OUTPUT_SCALE, 0x0300)
    stimulus.axi_read(20, tm.TONE_ENABLE_LO, overlap=True)
    stimulus.add(32, tm.RSTCFG, 0).add(40, tm.RSTCFG, 1)
    stimulus.axi_read(40, tm.OUTPUT_SCALE)
    stimulus.response_ready(60, True, True)
    stimulus.end(120)
    result = tm.simulate(stimulus.events, tm.FLAG_PIPELINE)

    assert result.axi[0][0] == 24 and result.axi[1][0] == 24
    assert sorted(result.withdrawn_axi) == [0, 1] and result.dropped_axi == []
    assert result.axi[2] == (48, 1, tm.OKAY, 0x0100)
    assert result.taken_axi[2] == 60

    tm.write_case(str(tmp_path), stimulus.events, tm.FLAG_PIPELINE)
    words = [int(line, 16) for line in (tmp_path / 'axi.hex').read_text().split('\n')
             if line and not line.startswith('//')]
    assert [(word >> 37) & 1 for word in words] == [1, 1, 0]


# An R response from a counter waits through a core reset unchanged
def test_r_response_waits_through_core_reset():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.trigger(100)
    for cycle in (110, 120, 130):
        stimulus.trigger(cycle)
    stimulus.response_ready(200, True, False)
    stimulus.axi_read(200, tm.UNDERRUN_COUNT)
    stimulus.add(210, tm.RSTCORE, 0).add(260, tm.RSTCORE, 1)
    stimulus.response_ready(260, True, True)
    stimulus.axi_read(260, tm.UNDERRUN_COUNT)
    stimulus.end(400)
    result = tm.simulate(stimulus.events, tm.FLAG_PIPELINE)

    assert result.axi[0] == (204, 1, tm.OKAY, 2)
    assert result.taken_axi[0] == 260
    assert result.axi[1][2:] == (tm.SLVERR, 0)


def test_response_ready_only_in_even_cycles():
    stimulus = tm.Stimulus().reset(0, 4).response_ready(21, False, False).end(100)
    with pytest.raises(tm.CaseError):
        tm.simulate(stimulus.events)


# ------------------------------------------------------------------------------
# Sequencer
# ------------------------------------------------------------------------------

def test_frames_every_680_cycles_with_trigger_pending():
    _, result = steady_run(random_tones(6, 64, 400), 6)
    gaps = {second - first for first, second in zip(result.boundaries, result.boundaries[1:])}
    assert gaps == {tm.OUTPUT_END}
    assert result.frame_cycles == tm.OUTPUT_END
    assert result.max_fifo == 1


def test_tone_ready_low_four_cycles_before_boundary():
    stimulus = ck.steady_stimulus([(0, 0, 5 * BIN, 1000, 0)], 4)
    for cycle in range(1000, 3000):
        stimulus.tone(cycle, 1, tm.FIELD_CHIRP, cycle)
    result = tm.simulate(stimulus.events)
    handshakes = set(cycle for cycle in result.tone if cycle is not None)
    boundaries = [boundary for boundary in result.boundaries if 1100 < boundary < 2900]
    assert boundaries
    for boundary in boundaries:
        assert all(cycle in handshakes for cycle in range(boundary - 10, boundary - 4))
        assert not any(cycle in handshakes for cycle in range(boundary - 4, boundary + 1))
        assert boundary + 1 in handshakes


def test_update_stream_does_not_delay_idle_frame():
    stimulus = tm.Stimulus().reset(0, 4)
    for cycle in range(100, 400):
        stimulus.tone(cycle, 3, tm.FIELD_PHASE, cycle)
    stimulus.trigger(250)
    stimulus.end(1000)
    result = tm.simulate(stimulus.events)
    assert result.boundaries == [252]


def test_late_trigger_waits_for_queue_and_applies_updates():
    tone = (0, 0x10000000, int(20.4 * BIN), 12000, 0)
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(80, tm.TONE_ENABLE_LO, 1)
    stimulus.ready(100, False)
    stimulus.tone_state(110, *tone)
    stimulus.trigger(130)
    stimulus.ready(150, True)
    stimulus.end(1200)
    result = tm.simulate(stimulus.events)

    assert result.tone == [110, 111, 112, 113]
    assert result.boundaries == [155]
    ck.check_plain_frames(result.dac, [tone], 1)


def test_trigger_in_boundary_cycle_becomes_pending():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.trigger(100).trigger(101)
    stimulus.axi_read(1000, tm.UNDERRUN_COUNT)
    stimulus.end(1000 + tm.OUTPUT_END)
    result = tm.simulate(stimulus.events)
    assert result.boundaries == [101, 101 + tm.OUTPUT_END]
    assert result.underruns == 0 and result.axi[0][3] == 0


def test_underrun_during_stall_and_clear_wins():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.ready(98, False)
    stimulus.trigger(100).trigger(101)
    stimulus.axi_read(110, tm.UNDERRUN_COUNT)
    stimulus.trigger(120)
    stimulus.axi_write(120, tm.UNDERRUN_COUNT, 0)
    stimulus.axi_read(130, tm.UNDERRUN_COUNT)
    stimulus.ready(140, True)
    stimulus.end(300)
    result = tm.simulate(stimulus.events)

    assert result.axi[0][2:] == (tm.OKAY, 1)
    assert result.axi[1][0] == 124
    assert result.axi[2][2:] == (tm.OKAY, 0)
    assert result.underruns == 2
    assert result.boundaries == [141]


def test_clear_in_same_cycle_as_underrun():
    def run(trigger_cycle):
        stimulus = tm.Stimulus().reset(0, 4)
        stimulus.ready(98, False)
        stimulus.trigger(100)
        stimulus.axi_write(120, tm.UNDERRUN_COUNT, 0)
        stimulus.trigger(trigger_cycle)
        stimulus.axi_read(140, tm.UNDERRUN_COUNT)
        stimulus.end(200)
        return tm.simulate(stimulus.events).axi[1][3]

    # The clear of the write accepted in clk_cfg cycle 61 is high in core
    # cycles 124 and 125, so an underrun in either cycle is lost with it.
    assert [run(cycle) for cycle in (123, 124, 125, 126)] == [0, 0, 0, 1]


# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

def test_core_reset_release_timing():
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(20, tm.TONE_ENABLE_LO, 0x5)
    stimulus.add(500, tm.RSTCORE, 0)
    stimulus.add(600, tm.RSTCORE, 1)
    stimulus.tone(600, 0, tm.FIELD_AMPLITUDE, 100)
    stimulus.trigger(600)
    stimulus.axi_read(600, tm.SATURATION_COUNT)
    stimulus.axi_read(600, tm.TONE_ENABLE_LO)
    stimulus.trigger(667)
    stimulus.trigger(668)
    stimulus.end(1000)
    result = tm.simulate(stimulus.events)

    assert result.tone == [666]
    assert result.axi[1] == (604, 1, tm.SLVERR, 0)
    assert result.axi[2] == (610, 1, tm.OKAY, 0x5)
    assert result.boundaries == [668]


def test_core_reset_assertion_timing():
    stimulus = tm.Stimulus().reset(0, 4)
    for cycle in range(300, 520):
        stimulus.tone(cycle, 0, tm.FIELD_PHASE, cycle)
    stimulus.add(500, tm.RSTCORE, 0).add(510, tm.RSTCORE, 1)
    stimulus.end(700)
    result = tm.simulate(stimulus.events)
    handshakes = [cycle for cycle in result.tone if cycle is not None]
    assert max(cycle for cycle in handshakes if cycle < 576) == 501
    assert min(cycle for cycle in handshakes if cycle > 501) == 576


def test_port_conflict_is_caught(monkeypatch):
    monkeypatch.setattr(tm, 'BOUNDARY_EARLY', tm.BOUNDARY_EARLY - 1)
    stimulus = ck.steady_stimulus([(0, 0, 5 * BIN, 100, 0)], 3)
    with pytest.raises(tm.ModelError, match='second access'):
        tm.simulate(stimulus.events)


@pytest.mark.parametrize('seed', range(6))
def test_random_traffic_keeps_schedule(seed):
    generator = random.Random(seed)
    stimulus = tm.Stimulus().reset(0, 4)
    for cycle in range(80, 8950):
        draw = generator.random()
        if draw < 0.02:
            stimulus.tone(cycle, generator.randrange(64), generator.randrange(4),
                          generator.getrandbits(32))
        elif draw < 0.025:
            stimulus.trigger(cycle)
        elif draw < 0.03 and cycle % 2 == 0:
            stimulus.axi_write(cycle, generator.choice([0, 4, 8, 12, 16, 20]),
                               generator.getrandbits(32), generator.randrange(16))
        if generator.random() < 0.3:
            stimulus.ready(cycle, generator.random() > 0.4)
    low = generator.randrange(1000, 8000)
    stimulus.add(low, tm.RSTCORE if seed % 2 else tm.RSTCFG, 0)
    stimulus.add(low + generator.randrange(3, 40), tm.RSTCORE if seed % 2 else tm.RSTCFG, 1)
    stimulus.end(9000)
    result = tm.simulate(stimulus.events)
    assert len(result.boundaries) > 3
    assert result.max_fifo <= 2


def test_core_reset_mid_frame_restarts_bit_exact():
    tones = random_tones(8, 6, 3000)
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(20, tm.TONE_ENABLE_LO, 0x3F)
    for tone in tones:
        stimulus.tone_state(80, *tone)
    for cycle in range(400, 1400, 300):
        stimulus.trigger(cycle)
    stimulus.add(1500, tm.RSTCORE, 0).add(1510, tm.RSTCORE, 1)
    for tone in tones:
        stimulus.tone_state(1580, *tone)
    for cycle in range(1900, 1900 + 3 * tm.OUTPUT_END, 300):
        stimulus.trigger(cycle)
    stimulus.end(1900 + 2 * tm.OUTPUT_END + 830)
    result = tm.simulate(stimulus.events)

    assert not [boundary for boundary in result.boundaries if 1400 < boundary < 1901]
    restarted = [sample for sample, cycle in zip(result.dac, result.dac_cycles) if cycle > 1510]
    assert len(result.dac) - len(restarted) == 128
    ck.check_plain_frames(restarted, tones, 3)


def test_cfg_reset_silences_following_frames():
    tones = [(0, 0, int(7.2 * BIN), 20000, 0)]
    stimulus = ck.steady_stimulus(tones, 6)
    stimulus.add(1700, tm.RSTCFG, 0).add(1720, tm.RSTCFG, 1)
    result = tm.simulate(stimulus.events)

    # The pin is low from clk_cfg cycle 850, so the mask is zero from clk_cfg
    # cycle 853 (core cycle 1706) on.
    silenced = [n for n, boundary in enumerate(result.boundaries) if boundary > 1705]
    first = silenced[0]
    masks = [{0} if n < first else set() for n in range(6)]
    ck.check_plain_frames(result.dac, tones, 6, masks=masks)
    assert any(sample != (0, 0) for sample in result.dac[first * 128:(first + 1) * 128])
    assert all(sample == (0, 0) for sample in result.dac[(first + 1) * 128:])


def cfg_reset_stimulus(low, high):
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(100, tm.OUTPUT_SCALE, 0x0200)
    stimulus.axi_write(200, tm.TONE_ENABLE_LO, 0x1234)
    stimulus.add(low, tm.RSTCFG, 0).add(high, tm.RSTCFG, 1)
    stimulus.axi_read(240, tm.OUTPUT_SCALE)
    stimulus.axi_read(240, tm.TONE_ENABLE_LO)
    stimulus.end(400)
    return stimulus


def test_cfg_reset_before_acceptance_delays_transfer():
    # Low from core cycle 198, the slave is in reset from clk_cfg cycle 101
    # and runs again from clk_cfg cycle 117, where the pending write is seen.
    result = tm.simulate(cfg_reset_stimulus(198, 230).events)
    assert result.axi[1] == (238, 0, tm.OKAY, 0)
    assert result.axi[2][2:] == (tm.OKAY, 0x100)
    assert result.axi[3][2:] == (tm.OKAY, 0x1234)


def test_cfg_reset_after_acceptance_drops_transfer(tmp_path):
    # Accepted in clk_cfg cycle 101 with the slave in reset from cycle 102
    stimulus = cfg_reset_stimulus(200, 230)
    result = tm.simulate(stimulus.events)
    assert result.dropped_axi == [1]
    assert result.axi[1] == (tm.NO_RESPONSE, 0, 0, 0)
    tm.write_case(str(tmp_path), stimulus.events)
    lines = (tmp_path / 'axi.hex').read_text().splitlines()
    assert lines[2] == 'ffffffff0000000000'

    result = tm.simulate(cfg_reset_stimulus(202, 230).events)
    assert result.axi[1] == (204, 0, tm.OKAY, 0)


def test_cfg_reset_keeps_clear_of_lost_write():
    # Two triggers while stalled give one underrun. The clear and a read of
    # the counter are accepted in clk_cfg cycle 101 and lose their responses.
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.ready(90, False).trigger(100).trigger(110).ready(120, True)
    stimulus.axi_read(150, tm.UNDERRUN_COUNT)
    stimulus.axi_write(200, tm.UNDERRUN_COUNT, 0)
    stimulus.axi_read(200, tm.UNDERRUN_COUNT, overlap=True)
    stimulus.add(200, tm.RSTCFG, 0).add(208, tm.RSTCFG, 1)
    stimulus.axi_read(260, tm.UNDERRUN_COUNT)
    stimulus.end(300)
    result = tm.simulate(stimulus.events)
    assert result.axi[0][3] == 1
    assert result.dropped_axi == [1, 2]
    assert result.axi[3] == (264, 1, tm.OKAY, 0)


# ------------------------------------------------------------------------------
# Write and read channels
# ------------------------------------------------------------------------------

def collision_reads(options=None):
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(20, tm.TONE_ENABLE_LO, 0x11)
    stimulus.axi_write(100, tm.TONE_ENABLE_LO, 0x22)
    stimulus.axi_read(100, tm.TONE_ENABLE_LO, overlap=True)
    stimulus.axi_write(200, tm.TONE_ENABLE_LO, 0x33)
    stimulus.axi_read(202, tm.TONE_ENABLE_LO, overlap=True)
    stimulus.end(300)
    return tm.simulate(stimulus.events, 0, options).axi


# Both accepted in clk_cfg cycle 51, so the read returns the old value. A
# read accepted one cycle after a write returns the new one.
def check_collision(axi):
    assert axi[1] == (104, 0, tm.OKAY, 0) and axi[2] == (104, 1, tm.OKAY, 0x11)
    assert axi[3] == (204, 0, tm.OKAY, 0) and axi[4] == (206, 1, tm.OKAY, 0x33)


def test_read_and_write_in_one_cycle():
    check_collision(collision_reads())


def test_collision_check_fails_on_write_before_read():
    with pytest.raises(AssertionError):
        check_collision(collision_reads(tm.Options(write_before_read=True)))


def test_write_valids_apart():
    # The slave takes the write one clk_cfg cycle after both valids are up
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.axi_write(100, tm.OUTPUT_SCALE, 0x180, address_delay=3)
    stimulus.axi_write(200, tm.OUTPUT_SCALE, 0x1C0, data_delay=5)
    stimulus.axi_read(200, tm.OUTPUT_SCALE, overlap=True)
    stimulus.end(300)
    result = tm.simulate(stimulus.events)
    assert result.axi[0] == (110, 0, tm.OKAY, 0)
    assert result.axi[1] == (214, 0, tm.OKAY, 0)
    assert result.axi[2] == (204, 1, tm.OKAY, 0x180)


# ------------------------------------------------------------------------------
# Saturation counter
# ------------------------------------------------------------------------------

def test_saturation_count_reads():
    tones = [(index, 0, 3 * BIN, 32767, 0) for index in range(4)]
    stimulus = ck.steady_stimulus(tones, 2)
    end = stimulus.events[-1][0]
    stimulus.events = [event for event in stimulus.events
                       if event[1] not in (tm.END, tm.TRIGGER) or event[0] < 1000]
    for cycle in range(1084, 1110, 2):
        stimulus.axi_read(cycle, tm.SATURATION_COUNT)
    stimulus.axi_read(end, tm.SATURATION_COUNT)
    stimulus.axi_write(end + 20, tm.SATURATION_COUNT, 0)
    stimulus.axi_read(end + 40, tm.SATURATION_COUNT)
    stimulus.end(end + 100)
    result = tm.simulate(stimulus.events)

    busy_reads = result.axi[3:-3]
    assert result.saturations == 6
    assert 0 in [response[1] for response in busy_reads]
    assert result.axi[-3][1:] == (1, tm.OKAY, 6)
    assert result.axi[-1][1:] == (1, tm.OKAY, 0)


# ------------------------------------------------------------------------------
# DAC side at 24 MS/s
# ------------------------------------------------------------------------------

def dac24_stimulus(period):
    tones = random_tones(9, 16, 400)
    stimulus = ck.steady_stimulus(tones, 1)
    stimulus.events = [event for event in stimulus.events
                       if event[1] not in (tm.END, tm.TRIGGER)]
    for frame in range(7):
        stimulus.trigger(400 + round(frame * period))
    stimulus.axi_read(400 + round(7 * period) + 200, tm.UNDERRUN_COUNT)
    stimulus.end(400 + round(7 * period) + 300)
    return stimulus


def test_dac24_buffer_never_fails():
    stimulus = dac24_stimulus(128 * 400 / 72)
    result = tm.simulate(stimulus.events, tm.FLAG_DAC24)
    assert len(result.dac) >= 6 * 128
    assert result.dac_buffer_faults == []
    assert result.axi[-1][2:] == (tm.OKAY, 0)


def test_dac24_bench_model_detects_underflow():
    stimulus = dac24_stimulus(780)
    result = tm.simulate(stimulus.events, tm.FLAG_DAC24)
    assert [kind for _, kind in result.dac_buffer_faults][:1] == ['underflow']


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def test_write_case_format(tmp_path):
    stimulus = register_stimulus()
    stimulus.events = [event for event in stimulus.events if event[1] != tm.END]
    stimulus.tone_state(100, 2, 1, 2, 3, 4)
    stimulus.trigger(200)
    stimulus.end(1200)
    result = tm.write_case(str(tmp_path), stimulus.events, tm.FLAG_FIGURE)

    widths = {'counts.hex': 8, 'stim.hex': 24, 'dac.hex': 8, 'tone.hex': 8, 'axi.hex': 18}
    words = {}
    for name, width in widths.items():
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0].startswith('// Generated by model/tgen_model.py')
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
        words[name] = [int(line, 16) for line in lines[1:]]

    assert words['counts.hex'] == [len(stimulus.events), len(result.dac), 4, 12, 1]
    assert [word >> 64 for word in words['stim.hex']] == sorted(event[0] for event in stimulus.events)
    assert words['tone.hex'] == result.tone
    assert words['axi.hex'][3] == (110 << 40) | (1 << 36) | 0x00220044
    assert len(words['dac.hex']) == 128


def test_write_case_refuses_lost_handshake(tmp_path):
    stimulus = tm.Stimulus().reset(0, 4)
    stimulus.tone(30, 0, 0, 1)
    stimulus.end(60)
    with pytest.raises(tm.CaseError):
        tm.write_case(str(tmp_path), stimulus.events)
