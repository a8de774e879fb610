import functools
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import kanun_model

import numpy as np

DESIGN_LANES = 3


def test_sincos_table():
    for phase in range(1024):
        angle = 2 * math.pi * (phase + 0.5) / 1024
        assert kanun_model.COS_TABLE[phase] == round(2047 * math.cos(angle)), phase
        assert kanun_model.SIN_TABLE[phase] == round(2047 * math.sin(angle)), phase


def test_derotator_range():
    worst = max(abs(128 * c) + abs(128 * s) for c, s in zip(kanun_model.COS_TABLE, kanun_model.SIN_TABLE))
    assert worst >> 8 < 2048


def test_scrambler_registers_code_0():
    assert kanun_model.scramble_registers(0) == (0x00001, 0x01008)
    state = 0x3FFFF
    for _ in range(kanun_model.SCRAMBLE_SHIFT):
        state = kanun_model.step_y(state)
    assert state == 0x2FAA8


def parity(value):
    return bin(value).count("1") & 1


def test_scrambler_against_standard_generator():
    # the generator drawn in ETSI EN 302 307-1, section 5.5.4, takes the shifted sequences from x taps
    # 4, 6 and 15 and y taps 5, 6 and 8 to 15, so it shares no state with the four-register form
    x, y = 0x00001, 0x3FFFF
    expected = []
    for _ in range(2000):
        low = (x ^ y) & 1
        high = parity(x & 0x08050) ^ parity(y & 0x0FF60)
        expected.append(2 * high + low)
        x, y = kanun_model.step_x(x), kanun_model.step_y(y)
    assert kanun_model.scramble_values(0x00001, 0x01008, 2000) == expected


def test_scrambler_code_against_definition():
    for code in (1, 77, 5001, 262000):
        x0, x1 = kanun_model.scramble_registers(code)
        assert kanun_model.scramble_values(x0, x1, 600) == list(gen_cases.scrambling_sequence(code, 600)), code


def test_sof_turns():
    header = gen_cases.header_symbols(0)[:26]
    turns = [int(round((header[i] * header[i - 1].conjugate()).imag)) for i in range(1, 26)]
    assert turns == kanun_model.SOF_TURNS


def locked_model(**values):
    model = kanun_model.Model(kanun_model.Config(**values))
    model.state = kanun_model.LOCKED
    return model


def test_sof_detection_any_carrier_phase():
    generator = random.Random(3)
    header = gen_cases.header_symbols(0)[:26]
    for magnitude in (400, 1440):
        for degrees in range(0, 360, 15):
            rotation = complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
            model = kanun_model.Model(kanun_model.Config(lock_cfg=0x00030119))
            symbols = [complex(generator.choice((-1, 1)), generator.choice((-1, 1))) / math.sqrt(2)
                       for _ in range(40)]
            symbols += list(header)
            states = []
            for index, value in enumerate(symbols):
                value *= magnitude * rotation
                model.track(0, index, (int(value.real), int(value.imag)))
                states.append(model.state)
            assert states.index(kanun_model.VERIFY) == 40 + 25, (magnitude, degrees)
            assert model.position == 25, (magnitude, degrees)


def test_blocks_need_zero_misses():
    layout = kanun_model.FrameLayout(kanun_model.Config(frame_slots=20))
    first_pilot = layout.kind.index(kanun_model.PILOT)
    for misses, expected in ((0, 1), (1, 0)):
        model = locked_model(frame_slots=20)
        model.misses = misses
        model.position = first_pilot - 1
        for index in range(36):
            model.track(0, index, (300, 300))
        assert len(model.references) == expected, misses


def test_cordic_against_atan2():
    generator = random.Random(5)
    worst = 0
    for _ in range(20000):
        magnitude = generator.uniform(8000, 360000)
        angle = generator.uniform(-math.pi, math.pi)
        ci = int(magnitude * math.cos(angle))
        cq = int(magnitude * math.sin(angle))
        exact = math.atan2(cq, ci) / (2 * math.pi) * 65536
        error = (kanun_model.cordic_angle(ci, cq) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    # the rounded angle table adds up to 2.7 units and the last step leaves 1.3
    assert worst < 6, worst


def test_frame_layouts():
    for slots, pilots, length in ((360, 22, 33282), (240, 14, 22194), (20, 1, 1926)):
        layout = kanun_model.FrameLayout(kanun_model.Config(frame_slots=slots))
        assert (layout.pilot_blocks, layout.length) == (pilots, length)
        assert layout.kind.count(kanun_model.PILOT) == 36 * pilots
        first_pilot = layout.kind.index(kanun_model.PILOT)
        assert first_pilot + 18 - 45 == 1503
        last_pilot = length - 1 - layout.kind[::-1].index(kanun_model.PILOT) - 35
        assert length + 45 - (last_pilot + 18) == 63 + 90 * (slots - 16 * pilots)


def test_farrow_constant_and_ramp():
    window = [(100, -50)] * 8
    for mu in (0, 1 << 22, 1 << 23, (1 << 24) - 1):
        assert kanun_model.Model.farrow(window, (1 << 24) + mu) == (100, -50)
    ramp = [(64 * k, -64 * k) for k in range(8)]
    for base in range(4):
        value = kanun_model.Model.farrow(ramp, (base << 24) + (1 << 23))
        assert abs(value[0] - 64 * (base + 1.5)) <= 1 and abs(value[1] + 64 * (base + 1.5)) <= 1


def test_oscillator_tone():
    # a tone at the oscillator frequency leaves a constant phase after derotation
    frequency = round(0.0123 * 2 ** 48)
    config = kanun_model.Config(nco_freq_lo=frequency & kanun_model.MASK32, nco_freq_hi=frequency >> 32)
    for lanes in (3, 4):
        model = kanun_model.Model(config, lanes)
        angles = []
        for beat in range(200):
            samples = []
            for lane in range(lanes):
                phase = 2 * math.pi * 0.0123 * (lanes * beat + lane)
                samples.append((round(100 * math.cos(phase)), round(100 * math.sin(phase))))
            derotated = model.derotate(samples)
            angles += [math.atan2(q, i) for i, q in derotated]
            model.oscillator_update(beat, True)
        assert max(angles) - min(angles) < 0.05, lanes


def test_interpolant_positions():
    generator = random.Random(9)
    one = kanun_model.ONE_SAMPLE
    for lanes in (3, 4):
        for _ in range(200):
            step = generator.randrange(one, 32 * one)
            model = kanun_model.Model(kanun_model.Config(step_nom=step), lanes)
            for cycle in range(50):
                tau = model.tau
                positions = model.decide(cycle)
                assert positions == [tau + k * step for k in range(len(positions))]
                assert all(position < lanes * one for position in positions)
                assert model.tau == tau + len(positions) * step - lanes * one
                assert 0 <= model.tau < step


def test_gardner_clamp():
    one = kanun_model.ONE_SAMPLE
    model = kanun_model.Model(kanun_model.Config(step_nom=32 * one - 1, timing_gains=0x1F00))
    model.gardner(0, [((0, 0), True), ((-500, 0), False), ((1000, 0), True)])
    assert model.mu_step == 32 * one - 1
    model = kanun_model.Model(kanun_model.Config(step_nom=one, timing_gains=0x1F00))
    model.gardner(0, [((0, 0), True), ((500, 0), False), ((1000, 0), True)])
    assert model.mu_step == one


def test_gardner_schedule():
    model = kanun_model.Model(kanun_model.Config())
    model.gardner(100, [((0, 0), True), ((500, 0), False), ((1000, 0), True)])
    model.gardner(101, [((0, 0), False), ((0, 0), True)])
    assert model.pending_step[0][0] == 116
    nominal = model.config.registers["step_nom"]
    model.decide(115)
    assert model.multiples_step == nominal
    model.decide(116)
    assert model.multiples_step != nominal


def test_case_regenerates():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "idle")
    if not os.path.isdir(folder):
        return
    with open(os.path.join(folder, "meta.hex")) as handle:
        words = [line for line in handle.read().splitlines() if not line.startswith("//")]
    lanes = int(words[3], 16)
    config, records, truth, model = gen_cases.prepare("idle", lanes)
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write_case(scratch, model, config, records)
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as committed, open(os.path.join(scratch, name)) as fresh:
                assert committed.read() == fresh.read(), name


# symbol decisions against the transmitted sequence

def transmitted_offset(model, truth):
    offsets = {frame * truth["frame_length"] - begin for frame, begin, _, _ in gen_cases.header_phases(model, truth)}
    assert len(offsets) == 1, offsets
    return offsets.pop()


def phase_errors(model, truth, first, last):
    offset = transmitted_offset(model, truth)
    transmitted = truth["transmitted"]
    errors = []
    for index, out_i, out_q, _, _ in model.output:
        if first <= index <= last and index + offset < len(transmitted):
            errors.append(np.degrees(np.angle(complex(out_i, out_q) * np.conj(transmitted[index + offset]))))
    return np.array(errors)


# carrier step across a gap between two streams

@functools.cache
def gap_case():
    config, records, truth, _ = gen_cases.prepare("gap", DESIGN_LANES)
    return config, records, truth


@functools.cache
def gap_run(stream_restart):
    config, records, truth = gap_case()
    model = kanun_model.Model(config, DESIGN_LANES, stream_restart=stream_restart)
    model.run(records)
    true_rate = gen_cases.true_rate(truth)
    rows = []
    rate = config.nco_rate
    for record in model.references:
        if record["rate"] is not None:
            rate = record["rate"]
        tracked = record["frequency"] / 2 ** 48 * truth["sample_rate"]
        frequency_error = tracked - gen_cases.carrier_at(truth, records, record["c0"] + 14)
        rows.append(dict(record=record, rate=rate, rate_error=(rate - true_rate) / true_rate,
                         frequency_error=frequency_error))
    return model, rows


def gap_streams(stream_restart):
    model, rows = gap_run(stream_restart)
    first = [row for row in rows if row["record"]["stream"] == 0]
    second = [row for row in rows if row["record"]["stream"] == 1]
    return model, first, second


def gap_pull_in(second):
    # first reference of the second stream from which the frequency error stays within 1 kHz
    errors = [abs(row["frequency_error"]) for row in second]
    return next(k for k in range(len(errors)) if max(errors[k:]) < 1000)


def gap_rate_errors(second, pull_in):
    # the window refills over references 0 to 14, and is free of the pull-in from pull_in + 15 on
    refill = [row["rate_error"] for row in second[:15]]
    settled = [row["rate_error"] for row in second[pull_in + 15:]]
    return refill, settled


def test_gap_rate_after_refill():
    model, first, second = gap_streams(True)
    assert len(first) >= 20 and len(second) >= 20, (len(first), len(second))
    pull_in = gap_pull_in(second)
    refill, settled = gap_rate_errors(second, pull_in)
    assert len(settled) >= 8, (pull_in, len(settled))

    # the rate of the first stream holds until the new window refits it
    assert all(row["rate"] == first[-1]["rate"] for row in second[:15])
    worst = max(abs(error) for error in refill + settled)
    mean = np.mean(np.abs(settled))
    assert mean < 0.05 and worst < 0.12, (mean, worst)

    # symbols of the second stream from its first anchor on
    last = max(entry["index"] + 1 for entry in model.pairs if entry["stream"] == 1)
    errors = phase_errors(model, gap_case()[2], second[0]["record"]["anchor"], last)
    wrong = int(np.sum(np.abs(errors) >= 22.5))
    assert wrong < 0.001 * len(errors), (wrong, len(errors))


def test_gap_rate_without_stream_restart():
    _, _, second = gap_streams(True)
    pull_in = gap_pull_in(second)
    refill, settled = gap_rate_errors(second, pull_in)
    worst = max(abs(error) for error in refill + settled)

    # references continue across the gap, so the window fits the step between the streams
    _, _, joined = gap_streams(False)
    joined_refill, joined_settled = gap_rate_errors(joined, pull_in)
    joined_worst = max(abs(error) for error in joined_refill + joined_settled)
    assert joined_worst > max(5 * worst, 0.5), (joined_worst, worst)
    assert np.mean(np.abs(joined_settled)) > 0.05


# drain of a stream that ends just after a header, with a phase ramp in its last reference interval

def test_drain_interpolates_between_references():
    lanes = DESIGN_LANES
    case = dict(gen_cases.COMMON)
    case.update(gen_cases.CASES["idle"])
    symbol_rate = case["symbol_rate"] * lanes / 4
    sps = 4 * gen_cases.BEAT_RATE / case["symbol_rate"]
    frame_length = kanun_model.FrameLayout(kanun_model.Config(frame_slots=case["frame_slots"])).length
    start = frame_length - case["lead"]

    # a frequency step turns the carrier by 20 degrees from the last pilot anchor to the last header anchor,
    # and the stream ends 4 symbols after that header
    header = 4 * frame_length
    pilot_anchor = 3 * frame_length + 1548
    spacing = header + 45 - pilot_anchor
    symbols = header + 94 - start
    samples = int(symbols * sps) // lanes * lanes
    step_sample = (pilot_anchor - start - case["timing_offset"]) * sps / (1 + case["clock_ppm"] * 1e-6)
    config, records, truth = gen_cases.build(
        "idle", lanes, symbols=symbols, carrier_error=0.0, step_at=step_sample / (samples - 1),
        step_size=20 / 360 / spacing * symbol_rate)
    model = kanun_model.Model(config, lanes)
    model.run(records)

    previous, pilot, last = model.references[-3:]
    assert (pilot["type"], last["type"]) == (kanun_model.PILOT, kanun_model.HEADER)
    assert last["anchor"] - pilot["anchor"] == spacing
    assert abs(last["delta"] * 360 / 65536 - 20) < 3, last["delta"]

    # carrier phase of the drained symbols between the two anchors, averaged over 33 symbols
    offset = transmitted_offset(model, truth)
    transmitted = truth["transmitted"]
    raw = {}
    reads = {}
    for entry in model.pairs:
        for k in (0, 1):
            raw[entry["index"] + k] = entry["symbols"][k]
            reads[entry["index"] + k] = entry["read"]
    output = {item[0]: complex(item[1], item[2]) for item in model.output}
    indices = range(pilot["anchor"] + 1, last["anchor"])
    assert all(reads[n] >= model.drain_starts[-1] for n in indices)
    base = (pilot["phi"] & kanun_model.MASK16) << 16
    last_step = kanun_model.ramp_step(config, previous, pilot)
    interpolated = []
    held = []
    for n in indices:
        expected = np.conj(transmitted[n + offset])
        interpolated.append(output[n] * expected)
        phase = (base + last_step * (n - pilot["anchor"])) & kanun_model.MASK32
        held.append(complex(*kanun_model.output_rotation(raw[n], phase)) * expected)
    window = np.ones(33)
    interpolated_error = np.abs(np.degrees(np.angle(np.convolve(interpolated, window, "same"))))
    held_error = np.abs(np.degrees(np.angle(np.convolve(held, window, "same"))))
    assert interpolated_error.max() < 7.5, interpolated_error.max()
    assert held_error.max() > 15, held_error.max()


# carrier offset of one turn per pilot period, outside the FLL pull-in range

def test_false_lock_one_turn_per_pilot_period():
    lanes = DESIGN_LANES
    symbol_rate = 145e6 * lanes / 4
    config, records, truth = gen_cases.build(
        "fll_step", lanes, symbols=34000, step_at=None, overload_beats=0, carrier_error=symbol_rate / 1476)
    model = kanun_model.Model(config, lanes)
    model.run(records)
    assert [kind for kind, _ in model.events] == [kanun_model.LOCK_GAINED]

    # symbols from the first reference anchor after lock
    errors = phase_errors(model, truth, model.references[0]["anchor"], model.symbol_index)
    wrong = int(np.sum(np.abs(errors) >= 22.5))
    tracked = model.references[-1]["frequency"] / 2 ** 48 * truth["sample_rate"]
    carrier = gen_cases.carrier_at(truth, records, model.references[-1]["c0"] + 14)
    assert wrong < 0.001 * len(errors), "%d of %d symbols after lock decided wrongly, %d references, " \
        "frequency error %.0f Hz" % (wrong, len(errors), len(model.references), tracked - carrier)


def main():
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
            passed += 1
            print("pass", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
