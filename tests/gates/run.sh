#!/usr/bin/env bash
# Gate-level reset test under Icarus with four-state cell models (run.sh [netlist])
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/gates
netlist=${1:-$root/build/final/dpd_separator.v}
build=${BUILD_DIR:-$root/build/gates}
python=${PYTHON_EXE:-python3}
icg_model=$root/tests/engine/icg_cell_model.sv

fail() {
  echo "gates: FAIL ($1)"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$icg_model" ] || fail "no clock gate model $icg_model"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$build"
mkdir -p "$build"

# Cell models from the Liberty functions. The kit ships Verilog for RVT at TT only, and the
# netlist uses LVT and SLVT as well. Flops and latches come out without an initial value.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz; "
  done
  reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz; "
  reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
done
yosys -q -l "$build/cells.log" -p "$reads write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || fail "cell models, see $build/cells.log"

# Damaged copy: the named output comes from a flop that no reset reaches
if [ -n "${DAMAGE_OUTPUT:-}" ]; then
  "$python" - "$netlist" "$DAMAGE_OUTPUT" "$build/damaged.v" <<'PY' || fail "no damaged copy for $DAMAGE_OUTPUT"
import re, sys
source, port, target = sys.argv[1:]
text = open(source).read()
driver = re.compile(r"(\.(?:Y|Q|QN)\(\s*)" + re.escape(port) + r"(\s*\))")
text, count = driver.subn(r"\g<1>lost_" + port + r"\g<2>", text, count=1)
if count != 1:
    sys.exit(f"no cell output drives {port}")
header = text.index(");", text.index("module dpd_separator")) + 2
text = text[:header] + f"\n wire lost_{port};" + text[header:]
flop = f" SDFHx1_ASAP7_75t_L damage_{port} (.CLK(cfg_clk), .D({port}), .QN({port}), .SE(1'b0), .SI(1'b0));\n"
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + flop + "endmodule" + tail)
PY
  netlist=$build/damaged.v
fi

# Masters without a Liberty function. Every ICG size shares the function of the unit test's
# model, so the model is renamed for the others; physical cells get empty modules.
models=$(grep -o '^module [A-Za-z0-9_]*' "$build/cells.v" | cut -d' ' -f2 | sort -u)
masters=$(awk '/^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/ &&
               $1 !~ /^(module|input|output|inout|wire|reg|assign)$/ { print $1 }' "$netlist" | sort -u)
: > "$build/extra_cells.sv"
missing=""
for master in $masters; do
  if grep -qx "$master" <<< "$models" || [ -f "$root/rtl/models/$master.sv" ] || [ "$master" = dpd_separator ]; then
    continue
  fi
  case $master in
    ICGx*_ASAP7_75t_*)
      sed "s/^module ICGx1_ASAP7_75t_L /module $master /" "$icg_model" >> "$build/extra_cells.sv" ;;
    TAPCELL*_ASAP7_75t_*|FILLER*_ASAP7_75t_*|DECAP*_ASAP7_75t_*)
      echo "module $master; endmodule" >> "$build/extra_cells.sv" ;;
    *)
      missing+=" $master" ;;
  esac
done
[ -z "$missing" ] || fail "no model for$missing"

if ! iverilog -g2012 -o "$build/sim.vvp" -s reset_x_tb "$build/cells.v" "$build/extra_cells.sv" \
    "$root"/rtl/models/*.sv "$netlist" "$here/reset_x_tb.sv" > "$build/build.log" 2>&1; then
  fail "build, see $build/build.log"
fi
if ! timeout 900 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1; then
  fail "crash or time-out, see $build/run.log"
fi
verdict=$(grep -v -e '^- ' -e '\$finish called' "$build/run.log" | tail -n 1)
if [ "$verdict" = "TEST PASS" ] && ! grep -q "ERROR" "$build/run.log"; then
  echo "gates: PASS on $netlist ($(grep '^- ' "$build/run.log" | head -n 1 | cut -c3-))"
else
  grep -m 5 "ERROR" "$build/run.log" || true
  fail "see $build/run.log"
fi
