#!/usr/bin/env python3
# Partition unit-test vectors

"""Writes random entries and the expected gate results for the partition unit testbench.

The arithmetic follows the specification's contract directly and is kept apart from the
reference model in model/, so that the two can be held against each other."""

import argparse
import math
import pathlib
import random
import sys

GATES = 32
SLOTS = 64


def rshr(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


COSINE = [math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(64)]
SINE = [math.floor(-16384 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(64)]


def weight(window, n, points):
    c1 = COSINE[(64 // points) * n % 64]
    c2 = COSINE[(128 // points) * n % 64]
    value = [32767,
             16384 - c1,
             17695 - ((15073 * c1 + 8192) >> 14),
             13763 - c1 + ((2621 * c2 + 8192) >> 14)][window]
    return max(0, min(32767, value))


def transform(samples, scale, points):
    data = list(samples)
    radices = [4, 4, 4] if points == 64 else [4, 4, 2]
    length = points
    for stage, radix in enumerate(radices):
        shift = (scale >> (2 * stage)) & 3
        last = stage == len(radices) - 1
        quarter = length // radix
        for base in range(0, points, length):
            for n in range(quarter):
                if radix == 4:
                    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = (data[base + n + q * quarter] for q in range(4))
                    outputs = [(r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
                               (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
                               (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
                               (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3)]
                else:
                    (r0, i0), (r1, i1) = data[base], data[base + 1]
                    outputs = [(r0 + r1, i0 + i1), (r0 - r1, i0 - i1)]
                for q, (re, im) in enumerate(outputs):
                    re = sat(rshr(re, shift), 18)
                    im = sat(rshr(im, shift), 18)
                    if not last:
                        m = q * n * 64 // length
                        wr, wi = COSINE[m], SINE[m]
                        re, im = (sat((re * wr - im * wi + 8192) >> 14, 18),
                                  sat((re * wi + im * wr + 8192) >> 14, 18))
                    data[base + n + q * quarter] = (re, im)
        length //= radix
    return data


def bin_of_position(position, points):
    # base-4 digits reversed at 64 points, digits 4, 4, 2 reversed at 32
    if points == 64:
        return (position & 3) << 4 | (position >> 2 & 3) << 2 | position >> 4
    return (position & 1) << 4 | (position >> 1 & 3) << 2 | position >> 3


def log_code(power, offset):
    raw = 0
    if power:
        msb = power.bit_length() - 1
        raw = 8 * msb + (((power << 3) >> msb) & 7)
    return max(0, min(255, raw - offset))


def centroid(powers, points):
    total = sum(powers)
    if total == 0:
        return 0, 1
    moment = sum((k if k < points // 2 else k - points) * p for k, p in enumerate(powers))
    quotient = abs(16 * moment) // total
    quotient = -quotient if moment < 0 else quotient
    return max(-512, min(511, quotient)), 0


def gate_result(window_entries, settings, points):
    window, scale, offset = settings
    results = []
    for sideband in (0, 1):
        samples = []
        for n, entry in enumerate(window_entries):
            il, ql, ir, qr = entry
            re, im = (il - qr, ql + ir) if sideband == 0 else (il + qr, ql - ir)
            w = weight(window, n, points)
            samples.append(((re * w + 16384) >> 15, (im * w + 16384) >> 15))
        positions = transform(samples, scale, points)
        powers = [0] * points
        for position, (re, im) in enumerate(positions):
            powers[bin_of_position(position, points)] = re * re + im * im
        codes = [log_code(p, offset) for p in powers]
        results.append((codes,) + centroid(powers, points))
    return results


def entry_data(rng, emission, gate, style):
    if style == "full":
        return tuple(rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(4))
    phase = 2 * math.pi * (0.07 * gate + 0.011) * emission
    amplitude = 200 + 900 * gate
    tone = (amplitude * math.cos(phase), amplitude * math.sin(phase),
            amplitude * math.cos(phase + 0.7), amplitude * math.sin(phase + 0.7))
    return tuple(max(-32768, min(32767, int(v) + rng.randint(-300, 300))) for v in tone)


def pack(components):
    word = 0
    for index, value in enumerate(components):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack(word):
    return tuple(signed(word >> (16 * index), 16) for index in range(4))


def expected_results(inputs, points):
    stored = [[None] * SLOTS for _ in range(GATES)]
    history = [0] * GATES
    settings = (1, 0b101010, 32)
    expected = []
    emission = -1
    gate = GATES
    for word in inputs:
        kind = word >> 64
        if kind == 3:
            history = [0] * GATES
            emission = -1
            gate = GATES
            continue
        if kind == 2:
            settings = (word >> 56 & 3, word >> 48 & 0x3F, word >> 32 & 0x1FF)
            continue
        if gate == GATES:
            emission += 1
            gate = 0
        if kind == 1:
            history[gate] = 0
            gate += 1
            continue
        stored[gate][emission % SLOTS] = unpack(word)
        history[gate] = min(SLOTS, history[gate] + 1)
        window_entries = []
        for n in range(points):
            age = points - 1 - n
            window_entries.append(stored[gate][(emission - age) % SLOTS] if age < history[gate] else (0, 0, 0, 0))
        (codes_plus, cp, zp), (codes_minus, cm, zm) = gate_result(window_entries, settings, points)
        expected.append(gate | (emission & 0xFF) << 8 | history[gate] << 16 | zp << 24 | zm << 25
                        | (cp & 0x3FF) << 32 | (cm & 0x3FF) << 48)
        for codes in (codes_plus, codes_minus):
            for word_index in range(points // 8):
                expected.append(sum(codes[8 * word_index + j] << (8 * j) for j in range(8)))
        gate += 1
    return expected


def random_inputs(rng, emissions, flush_after):
    inputs = []
    for emission in range(emissions):
        if emission in flush_after:
            inputs.append(3 << 64)
            print(f"partition_unit_vectors: flush before emission {emission}")
        settings = (rng.randint(0, 3), rng.choice((0b101010, 0b101010, 0b010101, 0b111111, 0b000000)),
                    rng.choice((32, 32, 0, 100)))
        if emission == 0:
            settings = (1, 0b101010, 32)
        window, scale, offset = settings
        kz = emission * 0x2F1B & 0xFFFF
        kx = (emission * 0x51D7 + 0x100) & 0xFFFF
        inputs.append(2 << 64 | window << 56 | scale << 48 | offset << 32 | kz << 16 | kx)
        style = "full" if emission == emissions - 2 else "tone"
        for gate in range(GATES):
            if rng.random() < 0.06:
                inputs.append(1 << 64)
            else:
                inputs.append(pack(entry_data(rng, emission, gate, style)))
        print(f"partition_unit_vectors: emission {emission} settings {settings}")
    return inputs


def read_words(path):
    words = []
    for line in open(path):
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, choices=(32, 64), default=64)
    parser.add_argument("--emissions", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flush", type=int, nargs="*", default=[], metavar="EMISSION",
                        help="flush the partition before these emissions (input word kind 3)")
    parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--check", nargs=2, metavar=("INPUT", "EXPECT"),
                        help="compare the results for an input file with an expect file instead")
    arguments = parser.parse_args()
    points = arguments.points
    per_gate = 1 + 2 * points // 8

    # Hold this contract against another expect file
    if arguments.check:
        inputs = read_words(arguments.check[0])
        theirs = read_words(arguments.check[1])
        ours = expected_results(inputs, points)
        mismatches = sum(1 for a, b in zip(ours, theirs) if a != b) + abs(len(ours) - len(theirs))
        print(f"partition_unit_vectors: {len(ours) // per_gate} gates, {mismatches} words differ")
        return 1 if mismatches else 0

    inputs = random_inputs(random.Random(arguments.seed), arguments.emissions, set(arguments.flush))
    expected = expected_results(inputs, points)
    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "partition_unit_input.hex", "w") as handle:
        handle.write("// Generated by tests/unit/partition_unit_vectors.py\n")
        handle.write(f"{len(inputs):017x}\n")
        handle.writelines(f"{word:017x}\n" for word in inputs)
    with open(arguments.output / f"partition_unit_expect.n{points}.hex", "w") as handle:
        handle.write("// Generated by tests/unit/partition_unit_vectors.py\n")
        handle.write(f"{points << 48 | per_gate << 32 | len(expected) // per_gate:016x}\n")
        handle.writelines(f"{word:016x}\n" for word in expected)
    print(f"partition_unit_vectors: {len(inputs)} input words, {len(expected) // per_gate} gates at N = {points}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
