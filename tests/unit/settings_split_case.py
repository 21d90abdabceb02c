#!/usr/bin/env python3
# Settings change inside an emission: stimulus and the records of each whole setting

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

import vdp_model as model  # noqa: E402
from vdp_model import Settings, DEFAULT_SETTINGS, GATES  # noqa: E402

FIRST_MARKER = 16
SAMPLES_PER_GATE = 4

# The setting written before the emission, and the settings that the change can leave
BEFORE = Settings(gate_shift=2, window=model.WINDOW_HAMMING, scale=0x15, log_offset=40, kz=1000, kx=0xF000)
AFTER = {
    # a clk_apb reset returns all five at once
    "reset": [DEFAULT_SETTINGS],
    # WINDOW then KZ, two transfers with the middle setting between them
    "writes": [replace(BEFORE, window=model.WINDOW_HANN), replace(BEFORE, window=model.WINDOW_HANN, kz=256)],
}


def stimulus(seed):
    rng = random.Random(seed)
    cycles = [(0, 0, 0, 0)] * FIRST_MARKER
    for gate in range(GATES):
        for index in range(SAMPLES_PER_GATE):
            data = model.pack_components([rng.randint(-20000, 20000) for _ in range(4)])
            cycles.append((1, int(gate == 0 and index == 0), int(index == 0), data))
    cycles.extend([(0, 0, 0, 0)] * 16)
    return cycles


def write_lines(path, header, lines):
    path.write_text("\n".join(["// " + text for text in header] + lines) + "\n")
    print("settings split: wrote %s (%d lines)" % (path, len(lines)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, default=32)
    parser.add_argument("--seed", type=int, default=30)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Stimulus, one word per clk_bf cycle
    cycles = stimulus(arguments.seed)
    words = ["%017x" % (valid << 66 | emission << 65 | gate << 64 | data) for valid, emission, gate, data in cycles]
    write_lines(out / "stim.hex", ["one word per clk_bf cycle: {valid, emission, gate, data[63:0]}"],
                ["%08x" % len(words)] + words)

    # Records of every gate under each whole setting, in gate order
    entries, status = model.front_end(cycles, lambda emission: BEFORE)
    assert status.emissions == 1 and len(entries) == GATES
    for variant, settings_after in AFTER.items():
        settings_list = [BEFORE] + settings_after
        lines = ["%08x" % len(settings_list)]
        for settings in settings_list:
            records = model.run_entries(entries, [settings], arguments.points)
            assert [key for key, _ in records] == [(0, gate) for gate in range(GATES)]
            for _, beats in records:
                lines.extend("%016x" % beat for beat in beats)
        write_lines(out / ("expect_%s.n%d.hex" % (variant, arguments.points)),
                    ["%s: records of gates 0 to 127 under each setting in turn, FFT_POINTS %d" %
                     (variant, arguments.points)] + ["setting %d: %016x" % (index, settings.word())
                                                     for index, settings in enumerate(settings_list)],
                    lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
