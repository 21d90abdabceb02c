#!/bin/sh
# Output rate, record latency and first marker runs
# Usage: tests/unit/run_port_timing.sh [build folder]

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/port_timing}
jobs=${NUM_CORES:-3}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$work"

# Build the top and the lane benches at both transform lengths
top_sources=$(sed -n 's/^ *"\(rtl\/vdp_[a-z0-9_]*\.sv\)",\{0,1\}$/\1/p' "$root/designs/vdp_top.json" | grep -v vdp_pkg | sed "s|^|$root/|")
lane_sources="$root/rtl/vdp_clock_gate.sv $root/rtl/vdp_sync.sv $root/rtl/vdp_lane_buffer.sv $root/rtl/vdp_lane.sv
  $root/rtl/vdp_output_queue.sv $root/tests/unit/vdp_kit_cells.sv $root/tests/unit/vdp_lane_tb.sv"
for points in 64 32; do
  echo "port timing: building at $points points"
  sed "s/parameter int FFT_POINTS = [0-9]*/parameter int FFT_POINTS = $points/" "$root/rtl/vdp_pkg.sv" > "vdp_pkg_$points.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j "$jobs" \
    --top-module vdp_top_rate_tb --Mdir "top$points" "vdp_pkg_$points.sv" $top_sources \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/vdp_kit_cells.sv" "$root/tests/unit/vdp_top_rate_tb.sv" > "top$points.log" 2>&1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module vdp_lane_tb \
    --Mdir "lane$points" "vdp_pkg_$points.sv" $lane_sources > "lane$points.log" 2>&1
done

# Four lanes in exact phase, back-to-back gates, result_done 12 cycles after the last code
python3 "$root/tests/unit/gen_lane_case.py" --points 64 --seed 3 --gates 64 --done-min 12 --gap-max 0 --skew 0 \
  --out aligned64 > /dev/null
python3 "$root/tests/unit/gen_lane_case.py" --points 32 --seed 4 --gates 64 --done-min 12 --gap-max 0 --skew 0 \
  --out aligned32 > /dev/null

failures=0

# Run one bench at every phase and give the most records that one phase dropped
# Usage: sweep NAME BENCH PHASES PLUSARGS...
sweep() {
  name=$1 bench=$2 phases=$3
  shift 3
  mkdir -p "$name"
  seq 0 $((phases - 1)) | xargs -P "$jobs" -I PHASE sh -c \
    "./$bench $* +ready_phase=PHASE +expect_drops=-1 > $name/PHASE.log 2>&1 || true"
  worst=0
  dropping=0
  for phase in $(seq 0 $((phases - 1))); do
    if ! grep -q '^PASS' "$name/$phase.log"; then
      echo "$name: phase $phase did not pass"
      failures=$((failures + 1))
    fi
    drops=$(sed -n 's/^records: [0-9]* received, \([0-9]*\) dropped.*/\1/p' "$name/$phase.log")
    if [ "${drops:-0}" -gt 0 ]; then dropping=$((dropping + 1)); fi
    if [ "${drops:-0}" -gt "$worst" ]; then worst=$drops; fi
  done
  echo "$name: at most $worst records dropped, $dropping of $phases phases drop"
}

expect_none() {
  if [ "$worst" -ne 0 ]; then
    echo "  records dropped within the stated duty"
    failures=$((failures + 1))
  fi
}

expect_some() {
  if [ "$worst" -eq 0 ]; then
    echo "  no record dropped below the edge"
    failures=$((failures + 1))
  fi
}

# Top level: 4-sample gates back to back, the four partitions 8 cycles apart
echo "output rate: top level, ready as low as the stated duty allows, every phase"
sweep top64_duty top64/Vvdp_top_rate_tb 128 +emissions=2 +window_short=106 +high_short=59 +window_long=128 +high_long=68
expect_none
sweep top32_duty top32/Vvdp_top_rate_tb 64 +emissions=2 +window_short=42 +high_short=27 +window_long=64 +high_long=36
expect_none
sweep top64_59_of_106 top64/Vvdp_top_rate_tb 106 +emissions=2 +ready_period=106 +ready_high=59
expect_some

# Lanes in exact phase: a pattern repeating every C - d - 10 cycles
echo "output rate: lanes in exact phase, patterns repeating every C - d - 10 cycles, every phase"
sweep lane64_64_of_106 "lane64/Vvdp_lane_tb +case=aligned64" 106 +ready_period=106 +ready_high=64
expect_some
sweep lane64_65_of_106 "lane64/Vvdp_lane_tb +case=aligned64" 106 +ready_period=106 +ready_high=65
expect_none
sweep lane32_27_of_42 "lane32/Vvdp_lane_tb +case=aligned32" 42 +ready_period=42 +ready_high=27
expect_some
sweep lane32_28_of_42 "lane32/Vvdp_lane_tb +case=aligned32" 42 +ready_period=42 +ready_high=28
expect_none

# Latency with spectrum_ready high: gates of random length, so that each partition's next gate
# closes anywhere from before to well after the header of its previous record
latency() {
  name=$1 points=$2
  shift 2
  "./top$points/Vvdp_top_rate_tb" +gate_shift=6 +emissions=4 "$@" > "$name.log" 2>&1 || true
  grep '^latency\|^steps' "$name.log" | sort -u | sed "s/^/$name: /"
}

echo "output rate: record latency"
for seed in 1 2 3; do
  latency latency64_seed$seed 64 +gate_samples=24 +gate_samples_most=40 +gate_idle_most=3 +emission_cycles=6000 \
    +latency_bound=241 +gap_least=32 +seed=$seed
  grep -q '^PASS' latency64_seed$seed.log || { echo "  latency bound missed at 64 points"; failures=$((failures + 1)); }
  latency latency32_seed$seed 32 +gate_samples=10 +gate_samples_most=24 +gate_idle_most=3 +emission_cycles=4000 \
    +latency_bound=145 +gap_least=0 +seed=$seed
  grep -q '^PASS' latency32_seed$seed.log || { echo "  latency bound missed at 32 points"; failures=$((failures + 1)); }
done

# One edge short of the condition, the bound must be missed
latency latency64_short 64 +gate_samples=24 +gate_samples_most=40 +gate_idle_most=3 +emission_cycles=6000 \
  +latency_bound=241 +gap_least=31 +seed=1
grep -q '^FAIL: .* over the latency bound' latency64_short.log || { echo "  no late record one edge short"; failures=$((failures + 1)); }

# First marker after a soft reset, written at 12 clk_apb edges of different phase to the other
# clocks, with clk_bf edges at two offsets from clk_dsp
# Usage: first_marker NAME POINTS RESET FIRST_NS STEP_NS COUNT PLUSARGS...
first_marker() {
  name=$1 points=$2 reset=$3 first=$4 step=$5 count=$6
  shift 6
  for index in $(seq 0 $((count - 1))); do
    for offset in 1000 5000; do
      "./top$points/Vvdp_top_rate_tb" +emissions=1 +soft_reset=$reset +soft_reset_ns=$((first + step * index)) \
        +bf_offset_ps=$offset "$@" 2>&1 | sed -n 's/.*first marker free on clk_bf edge \([0-9]*\) after the write, \([0-9.]*\) ns/\1 \2/p'
    done
  done > "$name.txt"
  if [ "$(wc -l < "$name.txt")" -ne $((2 * count)) ]; then
    echo "$name: a run gave no first marker"
    failures=$((failures + 1))
  fi
  sort -n "$name.txt" | awk -v name="$name" 'NR == 1 {first = $1; least = $2} {last = $1; most = $2 > most ? $2 : most}
    END {printf "%s: clk_bf edge %d to %d after the write, %.1f to %.1f ns\n", name, first, last, least, most}'
}

echo "soft resets: first marker taken"
first_marker marker_dsp_idle 64 1 45000 20 12
first_marker marker_bf_idle 64 2 45000 20 12
first_marker marker_bf_reading64 64 2 12000 37 20
first_marker marker_bf_reading32 32 2 12000 37 20

if [ "$failures" -ne 0 ]; then
  echo "FAIL: port timing, $failures checks"
  exit 1
fi
echo "PASS: port timing"
