#!/usr/bin/env bash
# Engine unit test under Verilator on the reference model's vectors
# usage: run.sh [lanes...]   (default: 4 2)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/engine/test}
here=$root/tests/engine
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}

# The kit has no simulation model of its LVT clock gate cell, so the test brings its own
ICG_MODEL=${ICG_MODEL:-$here/icg_cell_model.sv}
if [ ! -f "$ICG_MODEL" ]; then
  echo "engine: FAIL (set ICG_MODEL to a simulation model of ICGx1_ASAP7_75t_L)"
  exit 1
fi

lanes_list=("$@")
if [ ${#lanes_list[@]} -eq 0 ]; then
  lanes_list=(4 2)
fi

# Cases: name, blocks, stall percentage of sep_ready
cases=(
  "full_m6_keep0 2 0"
  "full_m12_keep0 2 0"
  "full_m6_keep1 3 30"
  "zeros_m12_keep1 5 0"
  "stretch 31 0"
  "forget 5 10"
  "grown 6 0"
  "border 29 0"
)

# Vectors from the bit-exact model, with the per-update weights and block fields as hex
mkdir -p "$build/vectors"
for entry in "${cases[@]}"; do
  read -r name count stall <<< "$entry"
  folder=$build/vectors/$name
  if [ "$name" = stretch ] || [ "$name" = forget ] || [ "$name" = grown ] || [ "$name" = border ]; then
    (cd "$root" && "$python" -m tests.engine.extra_vectors "$name" "$folder") > /dev/null
    continue
  fi
  (cd "$root" && "$python" -m model.vectors --case "$name" --blocks "$count" --out "$build/vectors") > /dev/null
  "$python" - "$folder" <<'PY'
import json, sys
folder = sys.argv[1]
flags = ("EXPONENT_SATURATED", "DENOMINATOR_CLAMPED", "MATRIX_SATURATED", "WEIGHT_SATURATED", "P_RESTARTED")
blocks = json.load(open(f"{folder}/blocks.json"))["blocks"]
traces = json.load(open(f"{folder}/trace.json"))
with open(f"{folder}/blocks.hex", "w") as out:
    for b in blocks:
        mask = sum(1 << n for n, f in enumerate(flags) if f in b["flags"])
        out.write(f"{b['m'] | b['keep_p'] << 4 | b['p_valid'] << 5 | mask << 6:08x}\n")
with open(f"{folder}/weights.hex", "w") as out:
    for block in traces:
        for update in block:
            word = 0
            for j, (wi, wq) in enumerate(update["W"]):
                word |= (wi & 0xFFFFFFFF) << (64 * j) | (wq & 0xFFFFFFFF) << (64 * j + 32)
            out.write(f"{word:0256x}\n")
PY
done

sources="$rtl/dpd_engine_pkg.sv $rtl/dpd_clock_gate.sv $rtl/dpd_ram_matrix.sv
  $rtl/models/fakeram7_64x256.sv $rtl/dpd_lane.sv $rtl/dpd_gain_step.sv $rtl/dpd_normalizer.sv
  $rtl/dpd_combiner.sv $rtl/dpd_regressor.sv $rtl/dpd_weights.sv $rtl/dpd_sequencer.sv
  $rtl/dpd_engine.sv $rtl/dpd_output_buffer.sv"

failed=0

# Gain step alone, every mantissa
work=$build/gain_step
rm -rf "$work"
mkdir -p "$work"
if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps \
    --top-module dpd_gain_step_tb -Mdir "$work" "$rtl/dpd_engine_pkg.sv" "$rtl/dpd_gain_step.sv" \
    "$here/gain_step_tb.sv" > "$work/build.log" 2>&1; then
  echo "gain step: FAIL (build, see $work/build.log)"
  failed=1
elif ! timeout 600 "$work/Vdpd_gain_step_tb" > "$work/run.log" 2>&1; then
  echo "gain step: FAIL (crash or time-out, see $work/run.log)"
  failed=1
elif [ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" = "TEST PASS" ] && ! grep -q "ERROR" "$work/run.log"; then
  echo "gain step: PASS ($(grep '^- ' "$work/run.log" | grep divisions))"
else
  echo "gain step: FAIL (see $work/run.log)"
  failed=1
fi

# Engine on the model's vectors
for lanes in "${lanes_list[@]}"; do
  work=$build/l$lanes
  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps \
      --top-module dpd_engine_tb -GLANES="$lanes" -Mdir "$work" \
      $sources "$ICG_MODEL" "$here/engine_tb.sv" > "$work/build.log" 2>&1; then
    echo "L=$lanes: FAIL (build, see $work/build.log)"
    failed=1
    continue
  fi
  for entry in "${cases[@]}"; do
    read -r name count stall <<< "$entry"
    log=$work/$name.log
    if ! timeout 900 "$work/Vdpd_engine_tb" +vectors="$build/vectors/$name" +blocks="$count" \
        +stall="$stall" > "$log" 2>&1; then
      echo "L=$lanes $name: FAIL (crash or time-out, see $log)"
      failed=1
    elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "TEST PASS" ] && ! grep -q "ERROR" "$log"; then
      echo "L=$lanes $name: PASS ($(grep '^- ' "$log" | grep blocks))"
    else
      echo "L=$lanes $name: FAIL (see $log)"
      failed=1
    fi
  done
done
exit $failed
