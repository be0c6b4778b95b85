# Reference model checks against hand-computed cases

import rcfe_model as rcfe
from rcfe_model import Pins, QUIET

ONE = 256


def row(taps0=None, taps1=None, settings=None, phase=0, frequency=0, gains=(0, 0), offsets=(0, 0)):
    state = rcfe.RunningState(phase=phase, frequency=frequency, gains=gains, offsets=offsets)
    for reader, taps in enumerate((taps0 or {}, taps1 or {})):
        for tap, coefficient in taps.items():
            # set every fraction bit, which the filter must drop
            state.words[reader][tap] = (coefficient << rcfe.FRACTION_BITS) | 0x7FF
    return rcfe.context_row(state, settings or rcfe.Settings(), 16)


def write_context(model, context, value):
    for word in range(rcfe.WORDS_PER_CONTEXT):
        address = rcfe.CONTEXT_WINDOW + 128 * context + 4 * word
        assert model.write(address, rcfe.window_word(value, word)) == rcfe.OKAY


def start(model, pins=QUIET):
    assert model.write(rcfe.REG_CONTROL, 1) == rcfe.OKAY
    for _ in range(64):
        if model.step(pins).eq_valid:
            return
    raise AssertionError("eq_valid never rose")


def run(model, sequence):
    return [model.step(pins) for pins in sequence]


def reader0(even, odd, read_gate=0, servo_gate=0):
    return Pins(servo_gate, read_gate, even, odd, 0, 0)


def coefficient(model, reader, tap):
    return model.equalizer.words[reader][tap] >> rcfe.FRACTION_BITS


def test_fir_equation_and_rounding():
    model = rcfe.Rcfe(16)
    write_context(model, 0, row({0: 100, 1: -37, 2: ONE, 3: -100}, {0: 3, 1: -1}))
    start(model)

    # one pair on both readers, then silence
    outputs = run(model, [Pins(0, 0, 5, 0, 0, -64)] + [QUIET] * 10)

    # eq[2n]   = (500 + 64) >>> 7 = 4
    # eq[2n+1] = (-185 - 192 + 64) >>> 7 = -3
    # eq[2n+2] = (1280 + 64 + 64) >>> 7 = 11
    # eq[2n+3] = (-500 + 64) >>> 7 = -4
    pairs = [(o.eq_even, o.eq_odd) for o in outputs]
    assert pairs[5] == (0, 0)
    assert pairs[6] == (4, -3)
    assert pairs[7] == (11, -4)
    assert pairs[8] == (0, 0)
    assert all(o.eq_valid for o in outputs)


def test_fir_saturation():
    model = rcfe.Rcfe(16)
    taps = {0: 511, 1: 511, 2: 511, 3: 511}
    write_context(model, 0, row(taps, taps))
    start(model)

    # 8 products of 511 * 63 = 257544, 8 of 511 * -64 = -261632
    high = run(model, [Pins(0, 0, 63, 63, 63, 63)] * 12)
    low = run(model, [Pins(0, 0, -64, -64, -64, -64)] * 12)
    assert (high[11].eq_even, high[11].eq_odd) == (511, 511)
    assert (low[11].eq_even, low[11].eq_odd) == (-512, -512)


def test_swap_gap_and_first_new_sample():
    model = rcfe.Rcfe(16)
    write_context(model, 0, row({0: ONE}))
    write_context(model, 1, row({0: -ONE}))
    start(model, reader0(1, 1))

    # gate captured at step 0, load at step 4
    outputs = run(model, [reader0(1, 1, servo_gate=1)] * 20)
    valid = [o.eq_valid for o in outputs]
    assert valid[:8] == [1] * 8
    assert valid[8:15] == [0] * 7
    assert valid[15:] == [1] * 5
    assert outputs[7].eq_even == 2
    assert outputs[15].eq_even == -2


def test_single_lms_update():
    model = rcfe.Rcfe(16)
    settings = rcfe.Settings(lms_enable=True, lms_mu=2, slicer_level=40)
    state = rcfe.RunningState()
    state.words[0][2] = ONE << rcfe.FRACTION_BITS
    write_context(model, 0, rcfe.context_row(state, settings, 16))
    start(model)

    # eq = 2x[m-2]: eq[2n] = 10 gives e = +10, eq[2n+1] = -60 gives e = -20
    # tap k steps by -4 * (s(x[2n-k]) - s(x[2n+1-k])), with s(0) = +1
    reader0_pairs = [(0, 0), (5, -5), (-5, -5), (5, 5), (5, -5), (5, -5), (-5, 5), (5, -30), (7, 7)]
    pairs = [Pins(0, 0, even, odd, 3, -3) for even, odd in reader0_pairs]
    pairs[-1] = pairs[-1]._replace(read_gate=1)
    sequence = [QUIET] * 4 + pairs + [QUIET] * 12
    before = model.running_state().words
    words = []
    for pins in sequence:
        model.step(pins)
        words.append(model.running_state().words)
    assert words[19] == before
    assert words[20][0][:16] == [0, 8, 524280, 0, 8, 0, -8, 8, -8, 0, 0, 8, 0, 0, -8, 0]
    assert words[20][1][:16] == [-8, 8] * 8
    assert words[20][0][16:] == [0, 0]
    assert words[-1] == words[20]


def test_single_timing_loop_update():
    model = rcfe.Rcfe(16)
    settings = rcfe.Settings(slicer_level=20, timing_enable=True, kp=12, ki=9)
    write_context(model, 0, row({0: ONE}, settings=settings, phase=0xFFFE00, frequency=1000))
    start(model)

    # eq = 2x: pair n-1 is (0, -20), pair n is (6, 20), t = 10
    # P = 6*(-1) - (-20)*0 + 20*0 - 6*1 = -12
    # F = 1000 + (-768 >>> 9) = 998
    # phase = 0xFFFE00 + 1000 + (-12288 >>> 12) = 0x10001E5 mod 2^24
    sequence = [QUIET] * 4 + [reader0(0, -10), reader0(3, 10, read_gate=1)] + [QUIET] * 12
    states = []
    outputs = []
    for pins in sequence:
        outputs.append(model.step(pins))
        states.append((model.timing.phase, model.timing.frequency))
    assert states[11] == (0xFFFE00, 1000)
    assert states[12] == (0x0001E5, 998)
    assert states[-1] == states[12]
    assert outputs[13].phase_code == 0xFF
    assert outputs[14].phase_code == 0x00


def test_loop_shifts_across_restore():
    model = rcfe.Rcfe(16)
    data = rcfe.Settings(slicer_level=20, timing_enable=True, kp=8, ki=5)
    servo = rcfe.Settings(slicer_level=20, timing_enable=True, kp=12, ki=9)
    write_context(model, 0, row({0: ONE}, settings=data, phase=0x100000, frequency=1000))
    write_context(model, 1, row({0: ONE}, settings=servo))
    start(model, reader0(0, 0, servo_gate=1))
    assert model.read(rcfe.REG_STATUS)[0] & 0x4

    # eq = 2x: pairs (0, -20), (6, 20), (-20, 10) end the wedge
    # The gate register falls at step 11 and the data context loads at step 15.
    wedge = [reader0(0, 0, servo_gate=1)] * 8
    wedge += [reader0(0, -10, servo_gate=1), reader0(3, 10, servo_gate=1), reader0(-10, 5, servo_gate=1)]
    states = []
    for pins in wedge + [QUIET] * 12:
        model.step(pins)
        states.append((model.timing.phase, model.timing.frequency))
    assert states[15] == (0x100000, 1000)

    # step 16 takes P = -12 with the servo shifts 12 and 9
    # phase = 0x100000 + 1000 + (-12288 >>> 12), F = 1000 + (-768 >>> 9)
    assert states[16] == (0x1003E5, 998)

    # step 17 takes P = 0 + 10 with the data shifts 8 and 5
    # phase = 0x1003E5 + 998 + (10240 >>> 8), F = 998 + (640 >>> 5)
    assert states[17] == (0x1007F3, 1018)
    assert states[-1] == states[17]


def test_update_hold_around_one_clock_pulse():
    model = rcfe.Rcfe(16)
    data = rcfe.Settings(timing_enable=True, gain_enable=True, gain_shift=4, gain_target=20)
    write_context(model, 0, row(settings=data, frequency=1000, gains=(0x1000, 0x2000)))
    write_context(model, 1, row(phase=0x800000, gains=(0x5000, 0x6000)))
    start(model)

    # zero samples, so every allowed gain update adds 16 and every timing update adds F
    # The pulse is captured at step 20 (G), so the loads fall at G + 4 and G + 8.
    idle = reader0(0, 0, read_gate=1)
    gains = []
    phases = []
    for pins in [idle] * 20 + [idle._replace(servo_gate=1)] + [idle] * 24:
        model.step(pins)
        gains.append(model.loops.gains[0])
        phases.append(model.timing.phase)

    # updates run up to G + 1 and stop for the first swap
    assert gains[21] == 0x1000 + 21 * 16
    assert phases[21] == 15 * 1000
    assert gains[22:24] == [gains[21]] * 2
    assert phases[22:24] == [phases[21]] * 2

    # servo context from G + 4, held through the swap back
    assert gains[24:28] == [0x5000] * 4
    assert phases[24:28] == [0x800000] * 4

    # data context as saved after G + 1, with updates again from G + 9
    saved = rcfe.RunningState.from_row(model.engine.bank[0], 16)
    assert saved.gains[0] == gains[21]
    assert gains[28:31] == [gains[21], gains[21] + 16, gains[21] + 32]

    # the first loop-valid pair after both loads updates the timing loop at step 40
    assert phases[28:40] == [phases[21]] * 12
    assert phases[40] == phases[21] + 1000


def test_gain_and_offset_update():
    model = rcfe.Rcfe(16)
    settings = rcfe.Settings(
        gain_enable=True, gain_shift=4, gain_target=20, offset_enable=True, offset_shift=3,
    )
    write_context(model, 0, row(settings=settings, gains=(0x1000, 0x2000), offsets=(0x0400, -0x0400)))
    start(model)

    # reader 0: 40 - 30 - 25 < 0, reader 1: 40 - 5 - 5 > 0
    # offsets step by -(1 + 1) * 8 and -(1 - 1) * 8
    outputs = run(model, [QUIET, Pins(0, 1, 30, 25, 5, -5), QUIET, QUIET])
    assert model.loops.gains == (0x0FF0, 0x2010)
    assert model.loops.offsets == (0x03F0, -0x0400)
    assert (outputs[2].gain_rd0, outputs[2].offset_rd0) == (0x10, 2)
    assert (outputs[3].gain_rd0, outputs[3].offset_rd0) == (0x0F, 1)


def test_loop_limits():
    model = rcfe.Rcfe(16)
    settings = rcfe.Settings(
        slicer_level=20, timing_enable=True, kp=15, ki=0,
        gain_enable=True, gain_shift=15, gain_target=20, offset_enable=True, offset_shift=15,
    )
    state = row({0: ONE}, settings=settings, frequency=(1 << 23) - 100, gains=(0x9000, 0x9000),
                offsets=(0x0100, 0x0100))
    write_context(model, 0, state)
    start(model)

    # gains: 0x9000 + 0x8000 clamps at 65535, then 65535 - 0x8000 - 0x8000 clamps at 0
    # offsets: 0x0100 - 2 * 0x8000 clamps low, 0x0100 + 2 * 0x8000 clamps high
    idle = Pins(0, 0, 0, 0, 0, 0)
    run(model, [Pins(0, 1, 5, 5, -5, -5), idle])
    assert model.loops.gains == (0xFFFF, 0xFFFF)
    assert model.loops.offsets == (-0x8000, 0x7FFF)
    run(model, [Pins(0, 1, 40, 40, -40, -40)] * 2 + [idle])
    assert model.loops.gains == (0, 0)
    assert model.loops.offsets == (-0x8000, 0x7FFF)

    # eq = 2x: the pair (40, 6) after (0, 0) gives P = 6 * 1 - 40 * 0 = 6
    # F + (6 << 6) passes the limit, so F clamps after one update.
    run(model, [Pins(0, 1, 20, 3, 0, 0)] + [idle] * 10)
    assert model.timing.frequency == (1 << 23) - 1


def test_tap_saturation():
    model = rcfe.Rcfe(16)
    settings = rcfe.Settings(lms_enable=True, lms_mu=10, slicer_level=108)
    state = rcfe.RunningState()
    state.words[0][2] = ONE << rcfe.FRACTION_BITS
    state.words[0][4] = -(1 << 20) + 1000
    state.words[0][5] = (1 << 20) - 1 - 1000
    write_context(model, 0, rcfe.context_row(state, settings, 16))
    start(model)

    # the first pair gives eq = 2x[m-2] = 20 twice, so a = 0, e > 0 and every tap of
    # reader 0 steps by -2 * 1024, s(0) being +1; the later pairs give steps of 0
    run(model, [QUIET] * 4 + [Pins(0, 1, 10, 10, 0, 0)] * 3 + [QUIET] * 8)
    words = model.equalizer.words[0]
    assert words[4] == -(1 << 20)
    assert words[5] - ((1 << 20) - 1 - 1000) == words[2] - (ONE << rcfe.FRACTION_BITS) < 0


def servo_model(head):
    model = rcfe.Rcfe(16)
    model.write(rcfe.REG_HEAD, head)
    model.write(rcfe.REG_SERVO_FORMAT, 1 << 8 | 2)
    write_context(model, 2 * head + 1, row({0: ONE}))
    start(model, reader0(0, 0, servo_gate=1))
    return model


def servo_samples(gray_bits, bursts, both_readers=False):
    samples = [(10, 10, -10, -10)[index % 4] for index in range(25)]
    samples += [10 if 0xE5B3 >> (15 - index) & 1 else -10 for index in range(16)]
    samples += gray_bits
    for burst in bursts:
        samples += burst
    samples += [0] * (len(samples) % 2)
    pairs = []
    for index in range(0, len(samples), 2):
        even, odd = samples[index], samples[index + 1]
        pairs.append(Pins(1, 0, even, odd, even, odd) if both_readers else reader0(even, odd, servo_gate=1))
    return pairs + [reader0(0, 0, servo_gate=1)] * 12


def servo_words(outputs):
    return {index: o.servo_result for index, o in enumerate(outputs) if o.servo_valid}


def test_gray_decode():
    # Gray 0x8001 decodes to 0xFFFE; the last bit sums to 0, which reads as 1
    gray_bits = [10, 10] + [-10, -10] * 14 + [3, -3]
    model = servo_model(3)
    words = servo_words(run(model, servo_samples(gray_bits, [[0] * 4] * 4)))
    assert rcfe.gray_to_binary(0x8001) == 0xFFFE

    # last Gray sample is sample 72, in pair 36, which the reader sum takes at step 41
    assert words[44] == 0x1300FFFE


def test_burst_dft():
    gray_bits = [10, 10] * 16
    bursts = [[5, 2, -3, -1], [-5, 0, 5, 0], [0, 7, 0, -7], [3, -2, -3, 2]]
    model = servo_model(3)
    words = servo_words(run(model, servo_samples(gray_bits, bursts)))

    # Gray 0xFFFF decodes to 0xAAAA
    # A: I = 10 + 6, Q = 4 + 2; B: I = -10 - 10; C: Q = 14 + 14; D: I = 12, Q = -8
    assert words == {44: 0x1300AAAA, 46: 0x20000016, 48: 0x30000014, 50: 0x4000001C, 52: 0x50000014}


def test_gray_bits_inside_pairs():
    # 3 samples a bit, so bit boundaries fall inside pairs; bit 14 sums 2 * (12 - 5 - 10) < 0
    # Gray 0x8001 decodes to 0xFFFE; the last bit sums to 0, which reads as 1
    gray_bits = [10, 10, 10] + [12, -5, -10] + [-10, -10, -10] * 13 + [3, -5, 2]
    model = servo_model(3)
    model.write(rcfe.REG_SERVO_FORMAT, 1 << 8 | 3)
    words = servo_words(run(model, servo_samples(gray_bits, [[0] * 4] * 4)))

    # last Gray sample is sample 88, in pair 44, which the reader sum takes at step 49
    assert words[52] == 0x1300FFFE


def test_burst_amplitude_limit():
    model = rcfe.Rcfe(16)
    model.write(rcfe.REG_HEAD, 3)
    model.write(rcfe.REG_SERVO_FORMAT, 63 << 8 | 2)
    write_context(model, 7, row({0: 511}, {0: 511}))
    start(model, Pins(1, 0, 0, 0, 0, 0))

    # eq is 503 and -511 on full-scale samples: |I| + |Q| = 2 * 63 * 1014 clamps at 65535
    # eq is 16 and -16 on samples of 2: |I| + |Q| = 2 * 63 * 32 = 4032
    full = [63, 63, -64, -64] * 63
    small = [2, 2, -2, -2] * 63
    pins = servo_samples([10, 10] * 16, [full, small, full, small], both_readers=True)
    words = list(servo_words(run(model, pins)).values())
    assert words == [0x1300AAAA, 0x2000FFFF, 0x30000FC0, 0x4000FFFF, 0x50000FC0]


def test_zone_restore_and_save_address():
    model = rcfe.Rcfe(16)
    model.write(rcfe.REG_HEAD, 5)
    model.write(rcfe.REG_SERVO_SOURCE, rcfe.ZONE_BIT | 8)
    write_context(model, 10, row({0: ONE}))
    write_context(model, 11, row({0: 100}))
    write_context(model, 40, row({0: 200}))
    zone_row = model.engine.bank[40]
    servo_settings = rcfe.macro_word(model.engine.bank[11], rcfe.SETTINGS_MACRO)
    start(model)
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x10A

    # the wedge restores zone default 40 and clears the zone bit
    run(model, [reader0(0, 0, servo_gate=1)] * 5)
    assert coefficient(model, 0, 0) == 200
    assert model.read(rcfe.REG_SERVO_SOURCE)[0] == 8
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x10B
    assert model.engine.bank[40] == zone_row

    # context 40 is free, so firmware may stage a new default in it
    write_context(model, 40, row({0: 50}))

    # leaving the wedge saves to the head's own servo context
    run(model, [QUIET] * 5)
    assert coefficient(model, 0, 0) == ONE
    saved = rcfe.RunningState.from_row(model.engine.bank[11], 16)
    assert saved.words[0][0] >> rcfe.FRACTION_BITS == 200
    assert rcfe.macro_word(model.engine.bank[11], rcfe.SETTINGS_MACRO) == servo_settings

    # the next wedge restores context 11, not the zone default
    run(model, [reader0(0, 0, servo_gate=1)] * 5)
    assert coefficient(model, 0, 0) == 200


def test_head_change_restores_without_save():
    model = rcfe.Rcfe(16)
    model.write(rcfe.REG_HEAD, 2)
    for context, tap in ((4, ONE), (5, 100), (6, 30), (7, 70), (8, 90), (9, 110)):
        write_context(model, context, row({0: tap}))
    original = list(model.engine.bank)
    start(model)
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x104

    # a new head clears loaded, so the swap restores head 3 without saving
    model.write(rcfe.REG_HEAD, 3)
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x004
    run(model, [reader0(0, 0, servo_gate=1)] * 5)
    assert coefficient(model, 0, 0) == 70
    assert model.engine.bank[4] == original[4]
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x107

    # HEAD written after the start edge: the load leaves loaded clear
    run(model, [QUIET] * 5)
    assert coefficient(model, 0, 0) == 30
    model.step(reader0(0, 0, servo_gate=1))
    model.step(reader0(0, 0, servo_gate=1))
    model.write(rcfe.REG_HEAD, 4)
    run(model, [reader0(0, 0, servo_gate=1)] * 3)
    assert coefficient(model, 0, 0) == 70
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x007

    # so the next swap restores head 4 and leaves context 7 as saved before
    context7 = model.engine.bank[7]
    run(model, [QUIET] * 5)
    assert coefficient(model, 0, 0) == 90
    assert model.engine.bank[7] == context7
    assert model.read(rcfe.REG_SAVE_CONTEXT)[0] == 0x108


def test_capture_word_format():
    model = rcfe.Rcfe(16)
    write_context(model, 0, row({0: ONE}))
    start(model)
    assert model.write(rcfe.REG_CAPTURE, 1) == rcfe.OKAY
    assert model.read(rcfe.REG_CAPTURE)[0] == 1

    # word 0 holds the samples captured with the gate, in data mode
    model.step(Pins(0, 1, 1, 2, 3, 4))
    model.step(Pins(1, 1, -1, -2, 5, -64))
    run(model, [reader0(0, 0, servo_gate=1)] * 1025)
    assert model.read(rcfe.CAPTURE_WINDOW)[0] == 0x38017F7F
    assert model.read(rcfe.CAPTURE_WINDOW + 4 * 8)[0] == 0x50000000
    assert model.read(rcfe.REG_STATUS)[0] & 0x60 == 0x40
    assert model.write(rcfe.CAPTURE_WINDOW, 0) == rcfe.SLVERR


def test_capture_arm_across_main_reset():
    model = rcfe.Rcfe(16)
    assert model.write(rcfe.REG_CAPTURE, 1) == rcfe.OKAY

    # the main reset leaves the arm, and the next gate edge starts a capture
    model.reset_main()
    assert model.read(rcfe.REG_CAPTURE)[0] == 1
    model.step(reader0(0, 0, servo_gate=1))
    model.step(reader0(0, 0, servo_gate=1))
    assert model.read(rcfe.REG_CAPTURE)[0] == 0
    assert model.read(rcfe.REG_STATUS)[0] & 0x60 == 0x20

    # a started capture has used the arm, and the register reset clears a new one
    model.reset_main()
    assert model.read(rcfe.REG_CAPTURE)[0] == 0
    assert model.write(rcfe.REG_CAPTURE, 1) == rcfe.OKAY
    model.reset_registers()
    assert model.read(rcfe.REG_CAPTURE)[0] == 0


def servo_search(window):
    model = rcfe.Rcfe(16)
    model.write(rcfe.REG_SERVO_SAM, 0xFFFE)
    model.write(rcfe.REG_SERVO_WINDOW, window)
    write_context(model, 0, row({0: ONE}))
    write_context(model, 1, row({0: ONE}))
    start(model)

    # gate captured at step 2, so the first valid servo pair is the one from step 11
    # Sample 21 is the odd sample from step 21 and completes the mark 0xFFFE.
    pins = [QUIET] * 2 + [reader0(0, 0, servo_gate=1)] * 40
    pins[21] = reader0(0, -5, servo_gate=1)
    return servo_words(run(model, pins))


def test_servo_timeout_latency():
    # a window of 21 stops the search at sample 20, in the pair from step 21
    # The reader sum takes that pair at step 26 and the word leaves at step 29.
    assert servo_search(21) == {29: 0xF0000000}

    # a window of 22 reaches sample 21 and finds the mark
    assert servo_search(22) == {}

    # windows of 0 and 2 time out after the first pair, from step 11
    assert servo_search(0) == {19: 0xF0000000}
    assert servo_search(2) == {19: 0xF0000000}
