#!/usr/bin/env bash
# Proofs of the partition's equivalent mutants

set -euo pipefail

# Refute instead with --refute: each proof then runs on a mutation that does change the outputs
mode=prove
if [ "${1:-}" = "--refute" ]; then
  mode=refute
  shift
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
work=${1:-$root/build/formal}
solver_seconds=${PROOF_SECONDS:-600}
mkdir -p "$work"
work=$(realpath "$work")

# Take the partition's sources from the unit bench's list
sources=($(sed -n 's/^rtl\/\(vdp_[a-z0-9_]*\.sv\)$/\1/p' "$root/tests/unit/vdp_partition_files.f"))
kit_cells=$root/tests/unit/vdp_kit_cells.sv
datapath="vdp_window_weight vdp_ssb_window vdp_transform vdp_power_log vdp_centroid_divider vdp_gate_tags"

# Print the commands that read one design, cut the listed modules out and flatten it
# Arguments: RTL_FOLDER TOP NAME CUT_MODULES EXTRA_FILES...
read_design() {
  local folder=$1 top=$2 name=$3 cut=$4
  shift 4
  local boxes=""
  for module in $cut; do
    boxes="$boxes --blackboxed-module $module"
  done
  echo "read_verilog -sv -lib $formal/sram_box.v"
  echo "read_slang --ignore-assertions$boxes --top $top ${sources[*]/#/$folder/} $kit_cells $*"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  if [ -n "$cut" ]; then
    echo "expose -evert $top/c:*"
  fi
  echo "rename $top $name"
}

# Print the commands of a miter between the committed design and the mutant
# Arguments: MUTANT_FOLDER TOP CUT_MODULES EXTRA_FILES...
miter_commands() {
  local folder=$1 top=$2 cut=$3
  shift 3
  read_design "$root/rtl" "$top" original "$cut" "$@"
  echo "design -stash original"
  read_design "$folder" "$top" mutant "$cut" "$@"
  echo "design -stash mutant"
  echo "design -copy-from original -as original original"
  echo "design -copy-from mutant -as mutant mutant"
  echo "miter -equiv -flatten -make_assert original mutant proof"
  echo "hierarchy -top proof"
}

# Build one proof, run the solver and compare its answer with the expected one
# Arguments: NAME PATCH
prove() {
  local name=$1 patch=$2
  local folder=$work/${patch%.patch}
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  patch -s -d "$folder" -p1 < "$formal/$patch"

  # Write the model
  local solver
  case $name in
    divider_sign)
      miter_commands "$folder/rtl" vdp_centroid_divider "" > "$folder/proof.ys"
      solver="dprove"
      ;;
    result_minus)
      miter_commands "$folder/rtl" vdp_partition_observed "vdp_read_sequencer vdp_corner_turn $datapath" \
        "$formal/result_observed.sv" > "$folder/proof.ys"
      solver="dprove"
      ;;
    bank_write)
      {
        read_design "$folder/rtl" vdp_partition vdp_partition_checked "$datapath" "$formal/bank_word_checker.sv"
        echo "cd vdp_partition_checked"
        echo "rename u_word_checker.failures failures"
        echo "cd .."
        echo "expose vdp_partition_checked/w:failures"
        echo "read_verilog -formal -sv $formal/bank_word_proof.sv"
        echo "hierarchy -top vdp_bank_word_proof"
        echo "proc"
        echo "flatten"
      } > "$folder/proof.ys"

      # Check the first frames from the start, then the inductive step over four frames
      if [ "$mode" = prove ]; then
        solver="orpos; bmc3 -F 16; &get; &scl; &scorr; &put; ind -F 4"
      else
        solver="bmc3 -F 300"
      fi
      ;;
    *)
      echo "proof: unknown proof $name" >&2
      return 1
      ;;
  esac
  # Leave the watched word free in a proof, a refutation watches the first word
  if [ "$mode" = prove ]; then
    echo "setundef -anyconst w:*watched_* %ci1" >> "$folder/proof.ys"
  fi
  {
    echo "setundef -zero -init"
    echo "script $formal/model.ys"
  } >> "$folder/proof.ys"
  (cd "$folder" && yosys -q -l yosys.log -s proof.ys > /dev/null 2>&1) || {
    echo "proof: FAIL: $name with $patch, model not built (see $folder/yosys.log)"
    return 1
  }

  # Prove or refute, with a time limit that counts as no answer
  (cd "$folder" && timeout "$solver_seconds" yosys-abc -c "read_aiger proof.aig; fold; strash; $solver" > solver.log 2>&1) || true
  local answer=undecided
  if grep -q -E "was asserted in frame|Networks are NOT EQUIVALENT|Networks are not equivalent" "$folder/solver.log"; then
    answer=refuted
  elif grep -q "Networks are equivalent" "$folder/solver.log" \
       && { [[ $solver != *bmc3* ]] || grep -q "No output asserted in" "$folder/solver.log"; }; then
    answer=proved
  fi
  local expected=proved
  if [ "$mode" = refute ]; then
    expected=refuted
  fi
  echo "proof: $name with $patch: $answer, expected $expected ($((SECONDS - start)) s)"
  grep -E "asserted in frame|No output asserted|Networks are" "$folder/solver.log" | sed 's/^/proof:   /'

  # Show the checker's line for a failed check, the assertions follow the order of its checks
  local output
  output=$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame.*/\1/p' "$folder/solver.log" | head -n 1)
  if [ "$name" = bank_write ] && [ "$mode" = refute ] && [ -n "$output" ]; then
    grep -F "assign failures[$output] =" "$formal/bank_word_checker.sv" | sed 's/^ */proof:   /'
  fi
  [ "$answer" = "$expected" ]
}

# Run the proofs side by side
if [ "$mode" = prove ]; then
  runs=("divider_sign divider_sign.patch" "result_minus result_minus.patch" "bank_write bank_write.patch")
else
  runs=("divider_sign divider_sign_held.patch" "result_minus result_minus_never.patch"
        "bank_write bank_write_window.patch")
fi
pids=()
for run in "${runs[@]}"; do
  prove $run > "$work/${run##* }.log" 2>&1 &
  pids+=($!)
done
failures=0
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || failures=$((failures + 1))
  cat "$work/${runs[$index]##* }.log"
done

if [ "$failures" -eq 0 ]; then
  echo "PASS: mutant proofs ($mode)"
else
  echo "FAIL: mutant proofs ($mode), $failures of ${#runs[@]} not as expected"
  exit 1
fi
