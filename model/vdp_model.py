#!/usr/bin/env python3
# Nushagak-VDP reference model

import math
from dataclasses import dataclass

GATES = 128
PARTITIONS = 4
LOCAL_GATES = GATES // PARTITIONS
HISTORY_MAX = 64
SAMPLE_WIDTH = 16
SSB_WIDTH = 17
FFT_WIDTH = 18
VELOCITY_WIDTH = 16
CENTROID_MIN = -512
CENTROID_MAX = 511

WINDOW_RECTANGULAR = 0
WINDOW_HANN = 1
WINDOW_HAMMING = 2
WINDOW_BLACKMAN = 3


@dataclass(frozen=True)
class Settings:
    gate_shift: int = 2
    window: int = WINDOW_HANN
    scale: int = 0b101010
    log_offset: int = 32
    kz: int = 256
    kx: int = 256

    def word(self):
        return ((self.gate_shift & 0xF) << 60
                | (self.window & 0xF) << 56
                | (self.scale & 0x3F) << 48
                | (self.log_offset & 0x1FF) << 32
                | (self.kz & 0xFFFF) << 16
                | (self.kx & 0xFFFF))


DEFAULT_SETTINGS = Settings()


# integer helpers

def round_real(value):
    return math.floor(value + 0.5)


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_components(components):
    word = 0
    for index, value in enumerate(components):
        word |= to_unsigned(value, SAMPLE_WIDTH) << (SAMPLE_WIDTH * index)
    return word


def unpack_components(word):
    return tuple(to_signed(word >> (SAMPLE_WIDTH * index), SAMPLE_WIDTH) for index in range(4))


# tables

COSINE = [round_real(16384 * math.cos(2 * math.pi * m / 64)) for m in range(64)]
TWIDDLE = [(round_real(16384 * math.cos(2 * math.pi * m / 64)),
            round_real(-16384 * math.sin(2 * math.pi * m / 64))) for m in range(64)]


def window_weights(window, points):
    step = 64 // points
    weights = []
    for n in range(points):
        c1 = COSINE[(step * n) % 64]
        c2 = COSINE[(2 * step * n) % 64]
        if window == WINDOW_RECTANGULAR:
            weight = 32767
        elif window == WINDOW_HANN:
            weight = 16384 - c1
        elif window == WINDOW_HAMMING:
            weight = 17695 - ((15073 * c1 + 8192) >> 14)
        else:
            weight = 13763 - ((16384 * c1 + 8192) >> 14) + ((2621 * c2 + 8192) >> 14)

        # clamp to the 15-bit weight range, Hamming and Blackman reach 32768 at n = N/2
        weights.append(max(0, min(32767, weight)))
    return weights


# transform

def stage_radices(points):
    if points == 64:
        return [4, 4, 4]
    if points == 32:
        return [4, 4, 2]
    raise ValueError("FFT_POINTS must be 32 or 64")


def butterfly4(a0, a1, a2, a3):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = a0, a1, a2, a3
    return [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
    ]


def twiddle(value, m):
    real, imag = value
    wr, wi = TWIDDLE[m % 64]
    return (sat((real * wr - imag * wi + 8192) >> 14, FFT_WIDTH),
            sat((real * wi + imag * wr + 8192) >> 14, FFT_WIDTH))


def transform(samples, scale, points):
    data = [(sat(re, FFT_WIDTH), sat(im, FFT_WIDTH)) for re, im in samples]
    assert len(data) == points
    radices = stage_radices(points)
    length = points
    for stage, radix in enumerate(radices):
        shift = (scale >> (2 * stage)) & 3
        last = stage == len(radices) - 1

        # radix-4 sub-blocks
        if radix == 4:
            quarter = length // 4
            for base in range(0, points, length):
                for n in range(quarter):
                    inputs = [data[base + n + q * quarter] for q in range(4)]
                    for q, (re, im) in enumerate(butterfly4(*inputs)):
                        value = (sat(rshr(re, shift), FFT_WIDTH), sat(rshr(im, shift), FFT_WIDTH))
                        if not last:
                            value = twiddle(value, q * n * 64 // length)
                        data[base + n + q * quarter] = value

        # radix-2 last stage
        else:
            for base in range(0, points, 2):
                (r0, i0), (r1, i1) = data[base], data[base + 1]
                data[base] = (sat(rshr(r0 + r1, shift), FFT_WIDTH), sat(rshr(i0 + i1, shift), FFT_WIDTH))
                data[base + 1] = (sat(rshr(r0 - r1, shift), FFT_WIDTH), sat(rshr(i0 - i1, shift), FFT_WIDTH))

        length //= radix
    return data


def float_transform(samples, points):
    data = [complex(value) for value in samples]
    radices = stage_radices(points)
    length = points
    for stage, radix in enumerate(radices):
        last = stage == len(radices) - 1
        if radix == 4:
            quarter = length // 4
            for base in range(0, points, length):
                for n in range(quarter):
                    a0, a1, a2, a3 = (data[base + n + q * quarter] for q in range(4))
                    outputs = [a0 + a1 + a2 + a3, a0 - 1j * a1 - a2 + 1j * a3,
                               a0 - a1 + a2 - a3, a0 + 1j * a1 - a2 - 1j * a3]
                    for q, value in enumerate(outputs):
                        if not last:
                            value *= complex(math.cos(2 * math.pi * q * n / length),
                                             -math.sin(2 * math.pi * q * n / length))
                        data[base + n + q * quarter] = value
        else:
            for base in range(0, points, 2):
                a0, a1 = data[base], data[base + 1]
                data[base], data[base + 1] = a0 + a1, a0 - a1
        length //= radix
    return data


_BIN_AT_POSITION = {}


def bin_at_position(points):
    # Track each tone through the loops and note where its peak lands.
    if points not in _BIN_AT_POSITION:
        mapping = [None] * points
        for k in range(points):
            tone = [complex(math.cos(2 * math.pi * k * n / points), math.sin(2 * math.pi * k * n / points))
                    for n in range(points)]
            output = float_transform(tone, points)
            position = max(range(points), key=lambda p: abs(output[p]))
            assert abs(abs(output[position]) - points) < 1e-6
            assert mapping[position] is None
            mapping[position] = k
        _BIN_AT_POSITION[points] = mapping
    return _BIN_AT_POSITION[points]


def spectrum(samples, scale, points):
    positions = transform(samples, scale, points)
    natural = [None] * points
    for position, k in enumerate(bin_at_position(points)):
        natural[k] = positions[position]
    return natural


# power, log and centroid

def power(value):
    return value[0] * value[0] + value[1] * value[1]


def raw_log(power_value):
    if power_value == 0:
        return 0
    msb = power_value.bit_length() - 1
    fraction = ((power_value << 3) >> msb) & 7
    return 8 * msb + fraction


def log_code(power_value, log_offset):
    return max(0, min(255, raw_log(power_value) - log_offset))


def signed_bin(k, points):
    return k if k < points // 2 else k - points


def centroid(powers, points):
    total = sum(powers)
    if total == 0:
        return 0, True
    moment = sum(signed_bin(k, points) * p for k, p in enumerate(powers))
    quotient = abs(16 * moment) // total
    if moment < 0:
        quotient = -quotient
    return max(CENTROID_MIN, min(CENTROID_MAX, quotient)), False


# sideband forming and window

def sidebands(entry):
    il, ql, ir, qr = entry
    plus = (il - qr, ql + ir)
    minus = (il + qr, ql - ir)
    return plus, minus


def windowed(samples, weights):
    return [((re * w + 16384) >> 15, (im * w + 16384) >> 15) for (re, im), w in zip(samples, weights)]


@dataclass
class GateResult:
    gate: int
    emission: int
    history: int
    codes_plus: list
    codes_minus: list
    centroid_plus: int
    centroid_minus: int
    zero_plus: bool
    zero_minus: bool


def process_gate(window_entries, history, settings, points):
    weights = window_weights(settings.window, points)
    zero = (0, 0)
    plus = [sidebands(e)[0] if e is not None else zero for e in window_entries]
    minus = [sidebands(e)[1] if e is not None else zero for e in window_entries]
    results = []
    for samples in (plus, minus):
        bins = spectrum(windowed(samples, weights), settings.scale, points)
        powers = [power(value) for value in bins]
        codes = [log_code(p, settings.log_offset) for p in powers]
        center, is_zero = centroid(powers, points)
        results.append((codes, center, is_zero))
    return results


# lane and record

def lane_record(result, settings, points):
    cp, cm = result.centroid_plus, result.centroid_minus
    z = (cp + cm + 16) >> 5
    x = (cp - cm + 16) >> 5
    vz = sat((to_signed(settings.kz, 16) * (cp + cm)) >> 5, VELOCITY_WIDTH)
    vx = sat((to_signed(settings.kx, 16) * (cp - cm)) >> 5, VELOCITY_WIDTH)
    lp, lm = result.codes_plus, result.codes_minus
    axial = [(lp[(k + x) % points] + lm[(k - x) % points] + 1) >> 1 for k in range(points)]
    lateral = [(lp[(z + k) % points] + lm[(z - k) % points] + 1) >> 1 for k in range(points)]

    header = (result.gate & 0x7F
              | (result.emission & 0xFF) << 8
              | to_unsigned(vz, 16) << 16
              | to_unsigned(vx, 16) << 32
              | int(result.zero_plus) << 48
              | int(result.zero_minus) << 49
              | int(result.history < points) << 50
              | (result.history & 0x7F) << 56)
    beats = [header]
    for block in range(points // 8):
        for values in (axial, lateral):
            word = 0
            for j in range(8):
                word |= values[8 * block + j] << (8 * j)
            beats.append(word)
    return beats


# front end

@dataclass
class Entry:
    first: bool
    gate: int
    data: int
    lost: int = 0


@dataclass
class FrontEndStatus:
    marker_drops: int = 0
    emissions: int = 0


def front_end(cycles, settings_of_emission):
    """cycles: iterable of (valid, emission, gate, data). Returns (entries, status)."""
    entries = []
    status = FrontEndStatus()
    emission = -1
    gate = -1
    is_open = False
    count = 0
    sums = [0, 0, 0, 0]
    shift = 2
    first_pending = False

    def close():
        nonlocal is_open, first_pending
        data = pack_components([value >> shift for value in sums])
        entries.append(Entry(first_pending, gate, data))
        first_pending = False
        is_open = False

    def start(sample):
        nonlocal is_open, count, sums
        is_open = True
        count = 0
        sums = [0, 0, 0, 0]
        accumulate(sample)

    def accumulate(sample):
        nonlocal count
        for index, value in enumerate(unpack_components(sample)):
            sums[index] += value
        count += 1
        if count == 1 << shift:
            close()

    for valid, emission_marker, gate_marker, data in cycles:
        if not valid:
            continue

        # start emission
        if emission_marker:
            if is_open:
                close()
            emission += 1
            shift = max(2, min(6, settings_of_emission(emission).gate_shift))
            gate = 0
            first_pending = True
            start(data)
            continue

        # wait for the first emission marker
        if emission < 0:
            continue

        # gate marker, discarded past gate 127
        if gate_marker:
            if gate >= GATES - 1:
                status.marker_drops += 1
            else:
                if is_open:
                    close()
                gate += 1
                start(data)
                continue

        if is_open:
            accumulate(data)

    status.emissions = emission + 1
    return entries, status


def deal(entries):
    """Group entries into emissions of 128 slots: data word, 'empty', or None (not yet received)."""
    emissions = []
    last_gate = GATES - 1
    for entry in entries:
        if entry.first or not emissions:
            if emissions:
                for gate in range(last_gate + 1, GATES):
                    emissions[-1][gate] = "empty"

                # emissions lost whole at a full gate FIFO, counted in the first entry after them
                for _ in range(entry.lost):
                    emissions.append(["empty"] * GATES)
            emissions.append([None] * GATES)
            last_gate = -1
        for gate in range(last_gate + 1, entry.gate):
            emissions[-1][gate] = "empty"
        emissions[-1][entry.gate] = entry.data
        last_gate = entry.gate
    return emissions


# partition histories

class Histories:
    def __init__(self, gates, points):
        self.points = points
        self.count = [0] * gates
        self.slots = [[None] * HISTORY_MAX for _ in range(gates)]

    def clear(self, gate):
        self.count[gate] = 0

    def push(self, gate, emission, entry):
        self.count[gate] = min(HISTORY_MAX, self.count[gate] + 1)
        self.slots[gate][emission % HISTORY_MAX] = entry

    def window(self, gate, emission):
        samples = []
        for n in range(self.points):
            age = self.points - 1 - n
            if age < self.count[gate]:
                samples.append(self.slots[gate][(emission - age) % HISTORY_MAX])
            else:
                samples.append(None)
        return samples


def run_gate(histories, gate, emission, entry, settings, points):
    if entry == "empty":
        histories.clear(gate)
        return None
    histories.push(gate, emission, unpack_components(entry))
    (lp, cp, zp), (lm, cm, zm) = process_gate(histories.window(gate, emission), histories.count[gate],
                                              settings, points)
    return GateResult(gate, emission & 0xFF, histories.count[gate], lp, lm, cp, cm, zp, zm)


def run_entries(entries, settings_list, points):
    """Dealer, partitions and lanes from front end entries. Returns records sorted by emission then gate."""
    def settings_of(emission):
        return settings_list[emission] if emission < len(settings_list) else settings_list[-1]

    histories = Histories(GATES, points)
    records = []
    for emission, slots in enumerate(deal(entries)):
        settings = settings_of(emission)
        for gate, entry in enumerate(slots):
            if entry is None:
                continue
            result = run_gate(histories, gate, emission, entry, settings, points)
            if result is not None:
                records.append(((emission, gate), lane_record(result, settings, points)))
    return records


def run_partition(emissions, points):
    """emissions: list of (settings, 32 entries each a data word or 'empty'). Returns gate results."""
    histories = Histories(LOCAL_GATES, points)
    results = []
    for emission, (settings, entries) in enumerate(emissions):
        for gate, entry in enumerate(entries):
            result = run_gate(histories, gate, emission, entry, settings, points)
            if result is not None:
                results.append(result)
    return results
