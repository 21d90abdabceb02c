#!/usr/bin/env python3
# Reference model self-checks

import cmath
import contextlib
import io
import math
import random
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vdp_model as model
import gen_cases

POINTS = (64, 32)


# checks, each taking the function under test

def check_transform_against_dft(spectrum_function, points, trials=20, amplitude=1000, tolerance=8):
    rng = random.Random(points)
    for _ in range(trials):
        samples = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(points)]
        bins = spectrum_function(samples, 0, points)
        for k in range(points):
            reference = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * k * n / points) for n in range(points))
            error = max(abs(bins[k][0] - reference.real), abs(bins[k][1] - reference.imag))
            assert error <= tolerance, "bin %d off by %.1f at N = %d" % (k, error, points)


def check_parseval(spectrum_function, points, trials=20, amplitude=1000):
    rng = random.Random(100 + points)
    for _ in range(trials):
        samples = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(points)]
        energy = sum(re * re + im * im for re, im in samples)
        total = sum(model.power(value) for value in spectrum_function(samples, 0, points))
        assert abs(total - points * energy) <= 1e-3 * points * energy, \
            "power sum %d against %d at N = %d" % (total, points * energy, points)


def check_tone_centroid(centroid_function, points):
    for tone in (0, 3, points // 2 - 3, -1, -5, 3 - points // 2):
        for window in (model.WINDOW_RECTANGULAR, model.WINDOW_HANN):
            samples = [(round(8000 * math.cos(2 * math.pi * tone * n / points)),
                        round(8000 * math.sin(2 * math.pi * tone * n / points))) for n in range(points)]
            weights = model.window_weights(window, points)
            bins = model.spectrum(model.windowed(samples, weights), 0b101010, points)
            center, zero = centroid_function([model.power(value) for value in bins], points)
            assert not zero
            assert abs(center - 16 * tone) <= 1, "tone %d gives centroid %d at N = %d" % (tone, center, points)


def check_window_symmetry(weights_function, points):
    for window in range(4):
        weights = weights_function(window, points)
        assert len(weights) == points
        assert all(0 <= w <= 32767 for w in weights)
        for n in range(1, points):
            assert weights[n] == weights[points - n], "window %d not symmetric at n = %d" % (window, n)
        if points == 32:
            assert weights == weights_function(window, 64)[::2], "window %d differs from every other 64-point weight" % window


def check_digit_reversal(mapping_function):
    def digits(k, radices):
        values = []
        for radix in radices:
            values.append(k % radix)
            k //= radix
        return values

    for points in POINTS:
        mapping = mapping_function(points)
        assert sorted(mapping) == list(range(points)), "not a permutation at N = %d" % points

        # position digits are the bin digits in reverse order, first radix most significant
        radices = model.stage_radices(points)
        for position, k in enumerate(mapping):
            bin_digits = digits(k, radices)
            expected = 0
            for digit, radix in zip(bin_digits, radices):
                expected = expected * radix + digit
            assert position == expected, "bin %d at position %d, expected %d (N = %d)" % (k, position, expected, points)
    assert mapping_function(64)[1] == 16 and mapping_function(64)[16] == 1


def check_exact_values(raw_log):
    assert model.rshr(5, 1) == 3 and model.rshr(-5, 1) == -2 and model.rshr(-6, 2) == -1
    assert model.sat(140000, 18) == 131071 and model.sat(-140000, 18) == -131072
    assert raw_log(0) == 0 and raw_log(1) == 0 and raw_log(15) == 8 * 3 + 7, "raw log of 1 or 15 wrong"
    assert raw_log((1 << 35) + (1 << 34)) == 8 * 35 + 4, "raw log %d" % raw_log((1 << 35) + (1 << 34))
    assert model.log_code(1 << 10, 32) == 48 and model.log_code(1 << 2, 32) == 0
    assert model.centroid([0] * 64, 64) == (0, True)

    # delta input passes every stage with only the scale shifts
    for points in (64, 32):
        bins = model.spectrum([(1001, -999)] + [(0, 0)] * (points - 1), 0b100110, points)
        expected = tuple(model.rshr(model.rshr(model.rshr(v, 2), 1), 2) for v in (1001, -999))
        assert all(value == expected for value in bins), bins[:2]

    # lane mapping and header fields
    result = model.GateResult(5, 7, 10, [k for k in range(64)], [(2 * k) % 256 for k in range(64)],
                              100, -40, False, True)
    beats = model.lane_record(result, model.DEFAULT_SETTINGS, 64)
    assert len(beats) == 17
    assert beats[0] == 5 | 7 << 8 | 480 << 16 | 1120 << 32 | 1 << 49 | 1 << 50 | 10 << 56, hex(beats[0])
    assert beats[1] & 0xFF == 62 and beats[2] & 0xFFFF == 3 | 3 << 8, (hex(beats[1]), hex(beats[2]))
    powers = [0] * 64
    powers[63], powers[0] = 2, 1
    assert model.centroid(powers, 64) == (-10, False)


def front_end_stream(drop_marker=False):
    pack = model.pack_components
    cycles = [(1, 1, 1, pack([1, 2, 3, 4])), (1, 0, 0, pack([1, 2, 3, 4])), (0, 0, 0, 0),
              (1, 0, 0, pack([1, 2, 3, 4])), (1, 0, 0, pack([2, -2, 3, 4]))]

    # gate 1 closed early after one sample
    cycles += [(1, 0, int(not drop_marker), pack([-3, 5, -4, 0]))]

    # gate 2 closed by count, then stray samples
    cycles += [(1, 0, 1, pack([8, 8, 8, 8]))] + [(1, 0, 0, pack([8, 8, 8, 8]))] * 5

    # gates 3 to 127, then two markers past gate 127
    for gate in range(3, model.GATES + 2):
        cycles += [(1, 0, 1, pack([gate, 0, 0, -gate]))] + [(1, 0, 0, pack([gate, 0, 0, -gate]))] * 3

    # an emission cut after gate 1, then a third emission
    for emission in range(2):
        cycles += [(1, 1, 0, pack([0, 0, 0, 1]))] + [(1, 0, 0, 0)] * 3
        cycles += [(1, 0, 1, pack([0, 0, 0, 1]))] + [(1, 0, 0, 0)] * 3
    return cycles


def check_front_end(cycles):
    entries, status = model.front_end(cycles, lambda emission: model.DEFAULT_SETTINGS)
    unpacked = [(e.first, e.gate, model.unpack_components(e.data)) for e in entries]
    assert unpacked[0] == (True, 0, (1, 1, 3, 4)), unpacked[0]
    assert unpacked[1] == (False, 1, (-1, 1, -1, 0)), unpacked[1]
    assert unpacked[2] == (False, 2, (8, 8, 8, 8)), unpacked[2]
    assert unpacked[127] == (False, 127, (127, 0, 0, -127)), unpacked[127]
    assert status.marker_drops == 2 and status.emissions == 3, status
    assert [(e.first, e.gate) for e in entries[128:]] == [(True, 0), (False, 1), (True, 0), (False, 1)]

    # dealer fill of the cut emission
    emissions = model.deal(entries)
    assert len(emissions) == 3
    assert emissions[1][2:] == ["empty"] * 126 and emissions[2][2] is None


def check_lost_emissions(lost):
    # emission 0 of 6 gates, nine emissions lost whole, then emission 10 of 6 gates
    pack = model.pack_components
    entries = [model.Entry(gate == 0, gate, pack([100 * gate + 1, 0, 0, 5])) for gate in range(6)]
    entries += [model.Entry(gate == 0, gate, pack([0, 7, 3, -gate]), lost if gate == 0 else 0) for gate in range(6)]
    emissions = model.deal(entries)
    assert len(emissions) == 11, "%d emissions dealt, expected 11" % len(emissions)
    assert all(emissions[e] == ["empty"] * model.GATES for e in range(1, 10))
    records = dict(model.run_entries(entries, [model.DEFAULT_SETTINGS], 32))
    header = records[(10, 0)][0]
    assert (header >> 8) & 0xFF == 10 and (header >> 56) & 0x7F == 1, \
        "gate 0 of the last emission has refresh %d and history %d" % ((header >> 8) & 0xFF, (header >> 56) & 0x7F)


CASE_FILES = ["%s.%s.hex" % (name, kind)
              for name in ("workload", "settings", "markers", "restart", "sustained", "saturation")
              for kind in ("stim", "settings", "n64.expect", "n32.expect")]
CASE_FILES += ["%s.n%d.expect.hex" % (name, points) for name in ("restart_skip", "restart_overflow") for points in POINTS]
CASE_FILES += ["settings_in_flight.%s.hex" % kind for kind in ("stim", "settings", "writes", "n64.expect", "n32.expect")]
CASE_FILES += ["settings_in_flight_new.n%d.expect.hex" % points for points in POINTS]
CASE_FILES += ["partition_input.hex"] + ["partition_expect.n%d.hex" % points for points in POINTS]
generated_folder = None


def generated_cases():
    global generated_folder
    if generated_folder is None:
        generated_folder = tempfile.TemporaryDirectory()
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main([generated_folder.name])
    return Path(generated_folder.name)


def check_cases_current(folder):
    scratch = generated_cases()
    names = sorted(path.name for path in scratch.iterdir())
    assert names == sorted(CASE_FILES), "generator writes %s" % ", ".join(sorted(set(names) ^ set(CASE_FILES)))
    assert names == sorted(path.name for path in Path(folder).iterdir() if path.suffix == ".hex"), \
        "case file list differs"
    for name in names:
        assert (scratch / name).read_text() == (Path(folder) / name).read_text(), \
            "%s differs from the generator's output" % name


def check_altered_cases(names):
    caught = []
    for name in names:
        with tempfile.TemporaryDirectory() as scratch:
            for path in gen_cases.CASES.glob("*.hex"):
                shutil.copy(path, scratch)
            altered = Path(scratch) / name
            lines = altered.read_text().splitlines()
            lines[-1] = lines[-1][:-1] + ("1" if lines[-1][-1] != "1" else "2")
            altered.write_text("\n".join(lines) + "\n")

            # return on the first altered file that passes, so the caller reports a missed bad input
            try:
                check_cases_current(scratch)
            except AssertionError as error:
                caught.append(str(error))
            else:
                return
    raise AssertionError("; ".join(caught))


def expect_records(path):
    words = [int(line.split()[0], 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    count, per_record = words[0] & 0xFFFFFFFF, words[0] >> 32 & 0xFFFF
    records = {}
    for index in range(count):
        beats = words[1 + index * per_record:1 + (index + 1) * per_record]
        records[beats[0] >> 8 & 0xFF, beats[0] & 0x7F] = (beats[0] >> 56 & 0x7F, beats)
    return records


def check_restart_variants(folder, skip_name="restart_skip", overflow_name="restart_overflow"):
    folder = Path(folder)
    cut = gen_cases.FIFO_ENTRIES
    for points in POINTS:
        restart = expect_records(folder / ("restart.n%d.expect.hex" % points))
        skip = expect_records(folder / ("%s.n%d.expect.hex" % (skip_name, points)))
        overflow = expect_records(folder / ("%s.n%d.expect.hex" % (overflow_name, points)))
        emissions = 1 + max(emission for emission, _ in restart)

        # missed first marker: one emission less, history restarted at the second marker
        assert sorted(skip) == [(e, g) for e in range(emissions - 1) for g in range(model.GATES)], \
            "%s has %d records, expected %d" % (skip_name, len(skip), (emissions - 1) * model.GATES)
        for (emission, gate), (history, _) in skip.items():
            assert history == emission + 1, "%s gate %d emission %d history %d" % (skip_name, gate, emission, history)

        # overflow: no record past the cut in emission 1, history restarted after it
        expected = [(e, g) for e in range(emissions) for g in range(model.GATES) if e != 1 or g < cut]
        assert sorted(overflow) == expected, "%s has %d records, expected %d" % (overflow_name, len(overflow),
                                                                                 len(expected))
        for (emission, gate), (history, beats) in overflow.items():
            wanted = emission - 1 if gate >= cut and emission >= 2 else emission + 1
            assert history == wanted, "%s gate %d emission %d history %d" % (overflow_name, gate, emission, history)
            if history == emission + 1:
                assert beats == restart[emission, gate][1], "%s gate %d emission %d differs from restart" % (
                    overflow_name, gate, emission)


def check_flight_variants(folder, new_name="settings_in_flight_new"):
    # The bench tells the old records from the new ones only where they differ, so every
    # partition must have differing records in each emission with a clk_dsp write
    folder = Path(folder)
    written = {emission for emission, _, register, _ in gen_cases.FLIGHT_WRITES if register != "gate_shift"}
    for points in POINTS:
        old = expect_records(folder / ("settings_in_flight.n%d.expect.hex" % points))
        new = expect_records(folder / ("%s.n%d.expect.hex" % (new_name, points)))
        assert sorted(old) == sorted(new), "%s holds other records than settings_in_flight" % new_name
        for emission in range(gen_cases.FLIGHT_EMISSIONS):
            differing = {gate % model.PARTITIONS for gate in range(model.GATES)
                         if old[emission, gate] != new[emission, gate]}
            if emission in written:
                assert len(differing) == model.PARTITIONS, \
                    "emission %d at N = %d: old and new records differ in partitions %s only" % (
                        emission, points, sorted(differing))
            else:
                assert not differing, "emission %d at N = %d has no write, but its records differ" % (emission, points)


# run each check on the model, then on a bad input, where it must fail

def bad_twiddle_spectrum(samples, scale, points):
    saved = model.TWIDDLE[2]
    model.TWIDDLE[2] = (saved[0], -saved[1])
    try:
        return model.spectrum(samples, scale, points)
    finally:
        model.TWIDDLE[2] = saved


def bad_power_spectrum(samples, scale, points):
    bins = model.spectrum(samples, scale, points)
    bins[1] = (bins[1][0] * 2, bins[1][1])
    return bins


def unsigned_bin_centroid(powers, points):
    total = sum(powers)
    if total == 0:
        return 0, True
    return min(511, 16 * sum(k * p for k, p in enumerate(powers)) // total), False


def shifted_window(window, points):
    weights = model.window_weights(window, points)
    return weights[1:] + weights[:1]


def binary_reversal(points):
    bits = points.bit_length() - 1
    return [int(format(p, "0%db" % bits)[::-1], 2) for p in range(points)]


CHECKS = [
    ("transform against DFT, N = 64", lambda: check_transform_against_dft(model.spectrum, 64),
     lambda: check_transform_against_dft(bad_twiddle_spectrum, 64)),
    ("transform against DFT, N = 32", lambda: check_transform_against_dft(model.spectrum, 32),
     lambda: check_transform_against_dft(bad_twiddle_spectrum, 32)),
    ("Parseval, N = 64", lambda: check_parseval(model.spectrum, 64),
     lambda: check_parseval(bad_power_spectrum, 64)),
    ("Parseval, N = 32", lambda: check_parseval(model.spectrum, 32),
     lambda: check_parseval(bad_power_spectrum, 32)),
    ("tone centroid, N = 64", lambda: check_tone_centroid(model.centroid, 64),
     lambda: check_tone_centroid(unsigned_bin_centroid, 64)),
    ("tone centroid, N = 32", lambda: check_tone_centroid(model.centroid, 32),
     lambda: check_tone_centroid(unsigned_bin_centroid, 32)),
    ("window symmetry, N = 64", lambda: check_window_symmetry(model.window_weights, 64),
     lambda: check_window_symmetry(shifted_window, 64)),
    ("window symmetry, N = 32", lambda: check_window_symmetry(model.window_weights, 32),
     lambda: check_window_symmetry(shifted_window, 32)),
    ("digit reversal", lambda: check_digit_reversal(model.bin_at_position),
     lambda: check_digit_reversal(binary_reversal)),
    ("front end and dealer", lambda: check_front_end(front_end_stream()),
     lambda: check_front_end(front_end_stream(drop_marker=True))),
    ("emissions lost whole", lambda: check_lost_emissions(9), lambda: check_lost_emissions(0)),
    ("exact values", lambda: check_exact_values(model.raw_log),
     lambda: check_exact_values(lambda p: 8 * p.bit_length() + (((p << 3) >> p.bit_length()) & 7) if p else 0)),
    ("case files match the generator", lambda: check_cases_current(gen_cases.CASES),
     lambda: check_altered_cases(["workload.n64.expect.hex", "restart_skip.n32.expect.hex",
                                  "restart_overflow.n64.expect.hex"])),
    ("restart_skip and restart_overflow records", lambda: check_restart_variants(gen_cases.CASES),
     lambda: check_restart_variants(gen_cases.CASES, skip_name="restart", overflow_name="restart")),
    ("settings_in_flight old and new records", lambda: check_flight_variants(gen_cases.CASES),
     lambda: check_flight_variants(gen_cases.CASES, new_name="settings_in_flight")),
]


def check_fails(bad):
    try:
        bad()
    except AssertionError as error:
        return str(error)
    raise AssertionError("check passed on a bad input")


def test_checks_pass():
    for name, good, _ in CHECKS:
        good()


def test_checks_fail_on_bad_input():
    for name, _, bad in CHECKS:
        if bad is not None:
            check_fails(bad)


def main():
    failures = 0
    for name, good, bad in CHECKS:
        print("check %s ..." % name, end=" ", flush=True)
        try:
            good()
            print("pass", end="")
        except AssertionError as error:
            failures += 1
            print("FAIL (%s)" % error, end="")
        if bad is not None:
            try:
                print(", bad input caught: %s" % check_fails(bad), end="")
            except AssertionError as error:
                failures += 1
                print(", FAIL (%s)" % error, end="")
        print()
    print("%d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
