#!/usr/bin/env python3
"""Clock-gating plan: the power each gate saves, estimated from 1.3 and measured on a later build."""

import argparse
import csv
import re
import sys

from check_run import CheckError

# Gates of the plan: level, gate instance, registers behind it (patterns on flop names)
PLAN = [
    ("vdp_partition", "u_read_sequencer.u_history_gate", ["u_read_sequencer.history[*"]),
    ("vdp_partition", "u_read_sequencer.u_start_gate",
     ["u_read_sequencer.active_count[*", "u_read_sequencer.current_*", "u_read_sequencer.gate_number[*",
      "u_read_sequencer.gate_emission[*", "u_read_sequencer.gate_history[*", "u_read_sequencer.gate_config[*"]),
    ("vdp_partition", "u_corner_turn.g_entry[0].u_entry_gate", ["u_corner_turn.queue[0]*", "u_corner_turn.g_entry[0].*"]),
    ("vdp_partition", "u_corner_turn.g_entry[1].u_entry_gate", ["u_corner_turn.queue[1]*", "u_corner_turn.g_entry[1].*"]),
    ("vdp_partition", "u_corner_turn.u_write_data_gate", ["u_corner_turn.write_data_q[*"]),
    ("vdp_partition", "u_corner_turn.u_bank0.u_capture_gate", ["u_corner_turn.u_bank0.read_data[*"]),
    ("vdp_partition", "u_corner_turn.u_bank1.u_capture_gate", ["u_corner_turn.u_bank1.read_data[*"]),
    ("vdp_partition", "u_corner_turn.u_bank2.u_capture_gate", ["u_corner_turn.u_bank2.read_data[*"]),
    ("vdp_partition", "u_corner_turn.u_bank3.u_capture_gate", ["u_corner_turn.u_bank3.read_data[*"]),
    ("vdp_partition", "u_centroid_divider.u_divide_gate",
     ["u_centroid_divider.remainder[*", "u_centroid_divider.divisor[*", "u_centroid_divider.quotient[*",
      "u_centroid_divider.count[*", "u_centroid_divider.busy", "u_centroid_divider.negative",
      "u_centroid_divider.sideband", "u_centroid_divider.zero_sum", "u_centroid_divider.done_sideband",
      "u_centroid_divider.zero", "u_centroid_divider.centroid[*"]),
    ("vdp_partition", "u_gate_tags.u_tags_gate", ["u_gate_tags.tags[*"]),
    ("vdp_partition", "u_result_gate",
     ["centroid_plus_q[*", "zero_plus_q", "result_gate[*", "result_emission[*", "result_history[*",
      "result_centroid_plus[*", "result_centroid_minus[*", "result_zero[*"]),
    ("vdp_top", "u_dealer.u_head_gate", ["u_dealer.head_data[*", "u_dealer.head_first", "u_dealer.head_gate[*"]),
    ("vdp_top", "u_record_counters.u_records_gate", ["u_record_counters.records[*"]),
    ("vdp_top", "u_record_counters.u_drops_gate", ["u_record_counters.record_drops[*"]),
    ("vdp_top", "u_apb_registers.u_dsp_settings.g_capture_gate.u_capture_gate",
     ["u_apb_registers.u_dsp_settings.destination_data[*"]),
    ("vdp_top", "u_apb_registers.u_dsp_status.g_held_gate.u_held_gate", ["u_apb_registers.u_dsp_status.held[*"]),
    ("vdp_top", "u_apb_registers.u_dsp_settings.g_held_gate.u_held_gate", ["u_apb_registers.u_dsp_settings.held[*"]),
    ("vdp_top", "u_apb_registers.u_dsp_status.g_capture_gate.u_capture_gate",
     ["u_apb_registers.u_dsp_status.destination_data[*"]),
    ("vdp_top", "u_apb_registers.u_bf_status.g_held_gate.u_held_gate", ["u_apb_registers.u_bf_status.held[*"]),
    ("vdp_top", "u_apb_registers.u_bf_status.g_capture_gate.u_capture_gate",
     ["u_apb_registers.u_bf_status.destination_data[*"]),
    ("vdp_top", "u_output_queue.u_capture_gate", ["u_output_queue.capture_word[*"]),
]
for stage in range(4):
    PLAN.append(("vdp_top", f"u_dealer_stage{stage}.u_data_gate",
                 [f"u_dealer_stage{stage}.sample_data[*", f"u_dealer_stage{stage}.sample_empty"]))
for lane in range(4):
    prefix = f"u_lane{lane}."
    PLAN.append(("vdp_top", prefix + "u_centroid_gate",
                 [prefix + "centroid_sum[*", prefix + "centroid_difference[*", prefix + "velocity_half"]))
    PLAN.append(("vdp_top", prefix + "u_multiplier_gate",
                 [prefix + "multiplier_k[*", prefix + "multiplier_centroid[*", prefix + "product[*"]))
    PLAN.append(("vdp_top", prefix + "u_address_gate",
                 [prefix + "address_header", prefix + "address_last", prefix + "address_half",
                  prefix + "address_reverse", prefix + "address_rotate_plus[*", prefix + "address_rotate_minus[*",
                  prefix + "address_row_plus[*", prefix + "address_row_minus[*"]))
    PLAN.append(("vdp_top", prefix + "u_beat_gate", [prefix + "beat_data[*"]))
    for half in range(2):
        names = ["half_kz", "half_kx", "half_gate", "half_emission", "half_history", "half_zero",
                 "half_z", "half_x", "half_vz", "half_vx"]
        patterns = [f"{prefix}{name}[{half}]*" for name in names]
        patterns += [f"{prefix}g_half[{half}].*"]
        PLAN.append(("vdp_top", f"{prefix}g_half[{half}].u_fields_gate", patterns))

# Leaf clock-tree power per register, a share of the level's clock-tree power per clock pin
LEAF_SHARE = 0.5
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+")
CLOCK_TREE = re.compile(r"(clkbuf_.*|clock_trunk_.*|clock_gate_.*)")
NAME_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def progress(text):
    print(f"gating_estimate: {text}", flush=True)


def read_power(path):
    # Instance power table of the sign-off, in watts
    flops = {}
    gates = {}
    tree = 0.0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            internal = float(row["internal_w"]) * 1e3
            total = float(row["total_w"]) * 1e3
            if FLOP_CELL.fullmatch(cell):
                flops[NAME_SUFFIX.sub("", name)] = (internal, total)
            elif cell.startswith("sg13g2_slgcp"):
                gates[name] = total
            elif CLOCK_TREE.fullmatch(name):
                tree += total
    if not flops:
        raise CheckError(f"{path}: no register rows")
    return flops, gates, tree


def read_activity(path, level):
    # No-new-value share of every register bit, from the activity table of the same RTL
    prefix = "u_partition0." if level == "vdp_partition" else ""
    share = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    for row in reader:
        if (level == "vdp_partition") != (row["level"] == "u_partition0"):
            continue
        value = float(row["unchanged_share"]) / 100.0
        for name in row["flop_names"].split():
            if prefix and not name.startswith(prefix):
                raise CheckError(f"{path}: {name} outside {prefix}")
            share.setdefault(base_name(name[len(prefix):]), []).append(value)
    if not share:
        raise CheckError(f"{path}: no registers of {level}")
    return {name: sum(values) / len(values) for name, values in share.items()}


def pattern_re(pattern):
    # Only * is a wildcard, brackets are index brackets
    return re.compile(re.escape(pattern).replace(r"\*", ".*"))


def members(flops, patterns):
    compiled = [pattern_re(pattern) for pattern in patterns]
    return sorted(name for name in flops if any(regex.fullmatch(name) for regex in compiled))


def base_name(name):
    # Register name without bit and element indices, as both netlists and the activity table give it
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vdp_partition", "vdp_top"])
    parser.add_argument("--activity", required=True, help="activity table (TSV) of the 1.3 RTL")
    parser.add_argument("--before", required=True, help="instance power table of the 1.3 layout")
    parser.add_argument("--after", help="instance power table of the gated layout")
    args = parser.parse_args()

    progress(f"{args.level}: reading {args.before}")
    before, _, tree_before = read_power(args.before)
    share = read_activity(args.activity, args.level)
    after = after_gates = None
    if args.after:
        progress(f"{args.level}: reading {args.after}")
        after, after_gates, _ = read_power(args.after)
    leaf = LEAF_SHARE * tree_before / len(before)
    progress(f"{args.level}: {len(before)} registers, clock tree {tree_before:.3f} mW, leaf share {leaf * 1e3:.3f} uW a register")

    header = ["Gate", "Flops", "Closed (%)", "Flops 1.3 (mW)", "Estimate (mW)"]
    if after:
        header += ["Flops 1.4 (mW)", "Gate (mW)", "Measured (mW)"]
    rows = []
    total_estimate = 0.0
    total_measured = 0.0
    for level, gate, patterns in PLAN:
        if level != args.level:
            continue
        names = members(before, patterns)
        if not names:
            raise CheckError(f"{gate}: no register of the 1.3 layout matches {patterns}")
        missing = [name for name in names if base_name(name) not in share]
        if missing:
            raise CheckError(f"{gate}: {len(missing)} registers without activity, the first {missing[0]}")
        closed = sum(share[base_name(name)] for name in names) / len(names)
        internal = sum(before[name][0] for name in names)
        estimate = closed * (internal + leaf * len(names))
        total_estimate += estimate
        row = [f"``{gate}``", f"{len(names)}", f"{100 * closed:.1f}", f"{sum(before[name][1] for name in names):.3f}",
               f"{estimate:.3f}"]
        if after:
            now = members(after, patterns)
            if len(now) != len(names):
                raise CheckError(f"{gate}: {len(names)} registers in 1.3, {len(now)} in the gated layout")
            gate_power = sum(power for name, power in after_gates.items() if name.startswith(gate + "."))
            if gate_power == 0.0:
                raise CheckError(f"{gate}: no gate cell in the gated layout")
            measured = sum(before[name][1] for name in names) - sum(after[name][1] for name in now) - gate_power
            total_measured += measured
            row += [f"{sum(after[name][1] for name in now):.3f}", f"{gate_power:.3f}", f"{measured:.3f}"]
        rows.append(row)
    total = ["Total", "", "", "", f"{total_estimate:.3f}"]
    if after:
        total += ["", "", f"{total_measured:.3f}"]
    rows.append(total)

    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    progress(f"{args.level}: PASS, estimate {total_estimate:.3f} mW" + (f", measured {total_measured:.3f} mW" if after else ""))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"gating_estimate: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
