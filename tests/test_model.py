"""Self-checks of the Lonato-RVR reference model."""

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import rvr_model as model  # noqa: E402
from signals import Echo, gate_beats, gate_samples, hann_window, switching_code  # noqa: E402


def complex_list(values):
    return np.array([complex(*value) for value in values])


def random_frame(rng, scale):
    values = (rng.standard_normal(32) + 1j * rng.standard_normal(32)) * scale / 2
    real = np.clip(np.rint(values.real), -2 ** 22, 2 ** 22 - 1)
    imag = np.clip(np.rint(values.imag), -2 ** 22, 2 ** 22 - 1)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def phase_difference(first, second, period):
    return (first - second + period / 2) % period - period / 2


# basic functions

def test_rot_quarter_turns_and_scaling():
    assert model.rot((3, 5), 0) == (3, 5)
    assert model.rot((3, 5), 2) == (-5, 3)
    assert model.rot((3, 5), 4) == (-3, -5)
    assert model.rot((3, 5), 6) == (5, -3)
    assert model.rot((65536, 0), 1) == (46341, 46341)
    assert model.rot((65536, 0), 3) == (-46341, 46341)
    assert model.rot((-1, 0), 1) == (-1, -1)


def test_lg_and_amag():
    assert model.lg(0) == 0
    assert model.lg(1) == 0
    assert model.lg(2) == 256
    assert model.lg(3) == 384
    assert model.lg(1 << 40) == 40 * 256
    assert model.lg(255) == 7 * 256 + 254
    assert model.amag((-10, 4)) == 12
    assert model.amag((3, -7)) == 8


# FFT engine

def test_twiddles_follow_formula():
    for exponent in range(16):
        angle = 2 * math.pi * exponent / 32
        assert model.twiddle(exponent) == (round(16384 * math.cos(angle)), round(-16384 * math.sin(angle)))


def check_fft_against_numpy(seed=11, trials=200):
    rng = np.random.default_rng(seed)
    for _ in range(trials):
        frame = random_frame(rng, 2.0 ** rng.uniform(4, 22))
        reference = np.fft.fft(complex_list(frame)) / 32
        error = np.max(np.abs(complex_list(model.spectrum(frame)) - reference))
        peak = np.max(np.abs(complex_list(frame)))
        assert error <= 4 + peak / 2 ** 15, (error, peak)


def test_fft_against_numpy():
    check_fft_against_numpy()


def test_fft_power_of_two_scaling_is_exact():
    for value in (1, -7, 12345, -(2 ** 22), 2 ** 22 - 1):
        flat = model.spectrum([(value, -value)] * 32)
        assert flat[0] == (value, -value)
        assert all(z == (0, 0) for z in flat[1:])

        impulse = model.spectrum([(32 * (value >> 5), 0)] + [(0, 0)] * 31)
        assert all(z == (value >> 5, 0) for z in impulse)


def test_fft_tone_lands_in_its_bin():
    for bin_number in (1, 5, 16, 27):
        tone = [(round(2 ** 20 * math.cos(2 * math.pi * bin_number * n / 32)),
                 round(2 ** 20 * math.sin(2 * math.pi * bin_number * n / 32))) for n in range(32)]
        bins = np.abs(complex_list(model.spectrum(tone)))
        assert int(np.argmax(bins)) == bin_number
        assert abs(bins[bin_number] - 2 ** 20) <= 4 + 2 ** 20 / 2 ** 15


def test_inverse_round_trip():
    rng = np.random.default_rng(12)
    for _ in range(200):
        frame = random_frame(rng, 2.0 ** rng.uniform(8, 22))
        back = complex_list(model.inverse_frame(model.spectrum(frame)))
        peak = np.max(np.abs(complex_list(frame)))
        assert np.max(np.abs(back - complex_list(frame) / 32)) <= 8 + peak / 2 ** 17

    flat = model.inverse_frame(model.spectrum([(32 * 999, -32 * 5)] * 32))
    assert all(z == (999, -5) for z in flat)


def test_notch_clears_wrapped_bins():
    bins = [(k + 1, 0) for k in range(32)]
    cleared = model.notch(bins, 31, 2)
    assert [k for k in range(32) if cleared[k] == (0, 0)] == [0, 1, 29, 30, 31]


# dealias unit

def test_cordic_angle_and_magnitude():
    rng = np.random.default_rng(13)
    for _ in range(5000):
        size = 2.0 ** rng.uniform(12, 55)
        angle = rng.uniform(-math.pi, math.pi)
        x, y = int(size * math.cos(angle)), int(size * math.sin(angle))
        phase, magnitude = model.lag_phase((x, y))
        exact = math.atan2(y, x) * 4096 / (2 * math.pi)
        assert abs(phase_difference(phase, exact, 4096)) <= 1

        # lg sits up to 0.0861 octave under log2, and 184 stands for 0.7197 octave
        excess = magnitude - 256 * math.log2(math.hypot(x, y))
        assert -24 <= excess <= 2, (x, y, excess)


def test_rule_table_from_exact_phases():
    for speed in range(-4000, 4001, 7):
        phase1 = round(phase_difference(speed, 0, 4096))
        phase2 = round(phase_difference(1.5 * speed, 0, 4096))
        value, invalid = model.velocity(phase1, phase2, model.DEFAULT_RULE)
        assert not invalid
        assert abs(value - speed) <= 1, speed


def test_rule_table_recovers_noiseless_velocities():
    rng = np.random.default_rng(14)
    code = switching_code()
    tables = generate.case_recovered().tables0
    for index, speed in enumerate(np.arange(-4000, 4001, 40)):
        trip = index % 4
        samples = gate_samples([Echo(trip, speed, 4e7)], 0, code, rng)
        result = model.process_gate(gate_beats(samples), 0x0010, tables, 1)
        assert result.decision.strong == trip
        assert not result.strong_record.dealias_invalid
        assert abs(result.strong_record.velocity - speed) <= 2, speed


def test_notch_centre():
    assert model.notch_centre(0) == 0
    assert model.notch_centre(1024) == 20
    assert model.notch_centre(-1024) == 12
    assert model.notch_centre(4095) == 16


# lag products and time order

def pulse_gate(trip, power, theta1, theta2):
    # pulse 2k at 5uk, pulse 2k+1 at 5uk + 3u, so T1 = 2u and T2 = 3u
    code = switching_code()
    samples = []
    for n in range(64):
        time_in_u = 5 * (n >> 1) + 3 * (n & 1)
        phase = math.radians(theta1) * time_in_u / 2 + math.pi / 4 * code[(n - trip) & 63]
        samples.append((round(math.sqrt(power) * math.cos(phase)), round(math.sqrt(power) * math.sin(phase))))
    assert math.isclose(theta2, 1.5 * theta1)
    return samples, code


def check_lag_sums(trip=1, power=1e7, theta1=72.0, theta2=108.0):
    samples, code = pulse_gate(trip, power, theta1, theta2)
    beats = [model.split_sample_beat(word) for word in gate_beats(samples)]
    sums = model.lag_sums([beat[0] for beat in beats], [beat[1] for beat in beats], code)
    r1 = complex(*sums.r1[trip])
    r2 = complex(*sums.r2[trip])
    assert abs(phase_difference(math.degrees(np.angle(r1)), theta1, 360)) < 0.2
    assert abs(phase_difference(math.degrees(np.angle(r2)), theta2, 360)) < 0.2
    assert abs(abs(r1) / (31 * power) - 1) < 0.002
    assert abs(abs(r2) / (32 * power) - 1) < 0.002
    assert abs(sums.r0 / (64 * power) - 1) < 0.002
    return sums


def test_lag_phases_follow_pulse_times():
    for trip in range(4):
        check_lag_sums(trip)
    check_lag_sums(0, theta1=-200.0, theta2=-300.0)


def test_code_separates_trips():
    for code in (generate.CODE0, generate.CODE1):
        for trip in range(4):
            samples = [(round(1000 * math.cos(math.pi / 4 * code[(n - trip) & 63])),
                        round(1000 * math.sin(math.pi / 4 * code[(n - trip) & 63]))) for n in range(64)]
            sums = model.lag_sums(samples[0::2], samples[1::2], code)
            for other in range(4):
                if other != trip:
                    # R1 misses the first product, which leaves one term of leakage
                    assert abs(complex(*sums.r1[other])) < 1.01e6
                    assert abs(complex(*sums.r2[other])) < 1e4

    # a code with steps n^2 * pi/4 keeps trips two apart fully coherent
    squares = [(n * (n + 1) * (2 * n + 1) // 6) % 8 for n in range(64)]
    samples = [(round(1000 * math.cos(math.pi / 4 * squares[n & 63])),
                round(1000 * math.sin(math.pi / 4 * squares[n & 63]))) for n in range(64)]
    sums = model.lag_sums(samples[0::2], samples[1::2], squares)
    assert abs(complex(*sums.r2[2])) > 3.1e7


def test_broken_rotation_is_caught(monkeypatch):
    exact = model.rot

    def rot_without_scaling(z, d):
        x, y = exact(z, d & 6)
        if d & 1:
            return (x - y, x + y)
        return (x, y)

    check_lag_sums()
    monkeypatch.setattr(model, "rot", rot_without_scaling)
    with pytest.raises(AssertionError):
        check_lag_sums()


def test_mirrored_twiddles_are_caught(monkeypatch):
    exact = model.twiddle

    def mirrored(exponent):
        real, imag = exact(exponent)
        return real, -imag

    check_fft_against_numpy(trials=5)
    monkeypatch.setattr(model, "twiddle", mirrored)
    with pytest.raises(AssertionError):
        check_fft_against_numpy(trials=5)


# decision with the cases' thresholds

def decide(echoes, noise_power, entry, tables, rng):
    samples = gate_samples(echoes, noise_power, tables.code, rng)
    sums = model.lag_sums(samples[0::2], samples[1::2], tables.code)
    return model.decide(sums, entry, tables)


def test_decision_rejects_single_trip_and_noise():
    rng = np.random.default_rng(15)
    single = generate.case_single().tables0
    mixed = generate.case_mixed().tables0
    for tables, low, high in ((single, 10, 30), (mixed, 10, 18)):
        for index in range(60):
            snr = low + (high - low) * index / 59
            echo = Echo(index % 4, rng.uniform(-4000, 4000), 1000 * 10 ** (snr / 10))
            decision = decide([echo], 1000, 1000, tables, rng)
            assert decision.strong == index % 4
            assert not decision.floor_ok, snr
        for _ in range(30):
            assert not decide([], 2000, 2000, tables, rng).floor_ok

    # clean gates of the single case stay under its floor by their level
    for index in range(20):
        echo = Echo(index % 4, rng.uniform(-4000, 4000), 1.2e5)
        assert not decide([echo], 0, 1, single, rng).floor_ok


def test_decision_recovers_two_trip_gates():
    rng = np.random.default_rng(16)
    recovered = generate.case_recovered().tables0
    mixed = generate.case_mixed().tables0
    right = 0
    trials = 0
    for tables, low, high in ((recovered, 5, 10), (mixed, 4, 7)):
        for index in range(48):
            strong = index % 4
            weak = (strong + 1 + index // 4 % 3) % 4
            below = low + (high - low) * index / 47
            echoes = [Echo(strong, rng.uniform(-3900, 3900), 5e6),
                      Echo(weak, rng.uniform(-3900, 3900), 5e6 * 10 ** (-below / 10))]
            decision = decide(echoes, 500, 500, tables, rng)
            right += decision.recover and (decision.strong, decision.weak) == (strong, weak)
            trials += 1
    # cross products of the two trips can lift a third trip above the weak one
    assert right >= 0.9 * trials, (right, trials)


def test_decision_censors_weak_trip_above_ratio():
    rng = np.random.default_rng(17)
    mixed = generate.case_mixed().tables0
    censored = 0
    for index in range(40):
        echoes = [Echo(index % 4, rng.uniform(-3900, 3900), 5e6),
                  Echo((index + 1) % 4, rng.uniform(-3900, 3900), 5e6 * 10 ** -2)]
        decision = decide(echoes, 500, 500, mixed, rng)
        assert not decision.recover
        censored += decision.weak_censored
    # cross products of the two trips can pull the weak trip's sum under the floor
    assert censored >= 30, censored


# recovery path

def test_weak_trip_velocity_recovered():
    rng = np.random.default_rng(18)
    tables = generate.case_recovered().tables0
    for strong, weak, strong_speed, weak_speed in ((0, 1, 600, -1900), (2, 3, -3000, 1200),
                                                   (3, 0, 2500, 3600), (1, 2, -200, -2600),
                                                   (0, 2, 800, 2000), (2, 0, -2500, 1000),
                                                   (1, 3, 3000, -700)):
        assert generate.weak_clear_of_notch(tables.code, strong, weak, strong_speed, weak_speed,
                                            tables.notch_width)
        echoes = [Echo(strong, strong_speed, 1e7), Echo(weak, weak_speed, 1e6)]
        samples = gate_samples(echoes, 100, tables.code, rng)
        a, b = samples[0::2], samples[1::2]
        sums = model.lag_sums(a, b, tables.code)
        record = model.dealias(sums.r1[strong], sums.r2[strong], strong, model.STRONG, 100, tables)
        assert abs(record.velocity - strong_speed) <= 8

        centre = model.notch_centre(record.velocity)
        bank_a, bank_b = model.forward_pass(a, b, tables.window, tables.code, strong)
        bank_a, bank_b = model.inverse_pass(bank_a, bank_b, centre, tables.notch_width,
                                            tables.code, strong, weak)
        r1, r2 = model.paired_pass(bank_a, bank_b)
        weak_record = model.dealias(r1, r2, weak, model.WEAK, 100, tables)
        assert abs(weak_record.velocity - weak_speed) <= 30, (strong, weak, weak_record.velocity)


def test_cohered_samples_fit_24_bits():
    extreme = [(-32768, -32768)] * 32
    window = [65535] * 32
    for trip in range(4):
        for parity in (0, 1):
            for u in model.cohere_window(extreme, parity, window, switching_code(), trip):
                assert abs(complex(*u)) < 2 ** 22.5


# beats and records

def test_sample_beat_packing():
    word = model.sample_beat((0x1234, -2), (-32768, 0x7FFF))
    assert word == 0x8000_7FFF_1234_FFFE
    assert model.split_sample_beat(word) == ((0x1234, -2), (-32768, 0x7FFF))


def test_moment_beat_packing():
    record = model.TripRecord(power=0x2ABC, velocity=-4096, width=0xA5, trip=2,
                              below_noise=True, dealias_invalid=False)
    word = model.moment_beat(0xBEEF, record, model.WEAK, True, False)
    assert word >> 112 == 0xBEEF
    assert word >> 110 & 3 == 2
    assert word >> 109 & 1 == 1
    assert word >> 108 & 1 == 1
    assert word >> 107 & 1 == 0
    assert word >> 106 & 1 == 1
    assert word >> 105 & 1 == 0
    assert word >> 91 & 0x3FFF == 0x2ABC
    assert word >> 78 & 0x1FFF == 0x1000
    assert word >> 70 & 0xFF == 0xA5
    assert word & ((1 << 70) - 1) == 0
    fields = model.unpack_moment_beat(word)
    assert fields["velocity"] == -4096 and fields["power"] == 0x2ABC
    assert record.pack() < 1 << 39
    assert record.pack() == (0x2ABC << 25 | 0x1000 << 12 | 0xA5 << 4 | 2 << 2 | 1 << 1)


def test_register_writes():
    tables = model.Tables(switching_code(), hann_window(), model.DEFAULT_RULE, 0xABC, -1024, -3, 5)
    writes = dict(tables.register_writes())
    assert writes[0x010] == 0xABC
    assert writes[0x014] == 0x3C00
    assert writes[0x018] == 0x3FFD
    assert writes[0x01C] == 5
    assert writes[0x280 + 4 * 2] == 0b1_11_00
    assert writes[0x280 + 4 * 5] == 0b1_11_11
    assert writes[0x280 + 4 * 6] == 0b1_01_00
    assert len(writes) == 4 + 64 + 32 + 8


# stream framing and table switch

def test_stream_framing_and_switch():
    rng = np.random.default_rng(19)
    code = switching_code()
    first = model.Tables(code, hann_window(), model.DEFAULT_RULE, 768, 1280, 1408, 2)
    second = model.Tables(code, hann_window(), model.DEFAULT_RULE, 768, 1280, 1408, 2)
    second.snr_threshold = 8191
    samples = gate_samples([Echo(0, 500, 1e6)], 100, code, rng)
    good = [(data, 0x0030, index == 31) for index, data in enumerate(gate_beats(samples))]
    short = [(good[0][0], 0x0030, False)] * 9 + [(good[0][0], 0x0030, True)]
    long = [(good[0][0], 0x0030, False)] * 39 + [(good[0][0], 0x0030, True)]
    beats = good + short + good + long + [(good[0][0], 0x0030, True)] + good
    result = model.run_stream(beats, first, {3: 100}, second, {}, switch=len(beats) - 32)
    assert result.dropped == 3
    assert result.admitted == 6
    assert len(result.strong) == 3
    assert result.strong[0] == result.strong[1]
    fields = [model.unpack_moment_beat(word) for word in result.strong]
    assert [f["below_noise"] for f in fields] == [0, 0, 1]


def test_case_files_match_generator():
    for build in generate.CASES:
        case = build()
        folder = generate.HERE / case.name
        if not folder.is_dir():
            pytest.fail(f"{folder} missing, run tests/cases/generate.py")
        result = case.run()
        generate.check(case, [model.unpack_moment_beat(word) for word in result.strong])
        expected = {"expect_strong.hex": (result.strong, 32), "expect_weak.hex": (result.weak, 32)}
        for name, (words, digits) in expected.items():
            lines = (folder / name).read_text().split("\n")
            assert lines[0] == generate.HEADER
            assert lines[-2] == "f" * digits and lines[-1] == ""
            assert [int(line, 16) for line in lines[1:-2]] == words
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split("\n")[1:-2]]
        assert meta[0] == len(case.beats)
        assert meta[2:] == [len(result.strong), len(result.weak), result.dropped, result.admitted]
