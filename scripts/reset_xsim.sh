#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECKS_WORK:-$root/build/checks}/reset_xsim
design=${RESET_DESIGN:-design.json}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"
cd "$root"

fail() {
  echo "reset_xsim: FAIL ($1)"
  exit 1
}

# SOURCES
# The RTL of design.json, or of RESET_DESIGN such as the ECO's, where a model
# in models/ stands in for a stub of the same module. The kit's own RVT cell
# models give the ICG, DFFASRHQN and BUF cells that the RTL instantiates.
sources=$(RESET_DESIGN="$design" python3 - <<'EOF'
import glob, json, os, re
models = sorted(glob.glob("models/*.sv"))
modelled = set()
for path in models:
    modelled.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
files = []
for path in json.load(open(os.environ["RESET_DESIGN"]))["files"]:
    if not set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)) & modelled:
        files.append(path)
print(" ".join(["tb/sensor_stimulus.sv"] + files + models + ["tb/reset_xcheck_tb.sv"]))
EOF
) || fail "$design could not be read"

cell_models="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in $sources $cell_models; do
  [ -r "$file" ] || fail "missing $file"
done

# BUILD
# Icarus rejects the concurrent assertion in sensor_readout, so only the
# immediate assertions are compiled. Its notes on constant selects in always
# blocks and on ifnone paths in the cell models' specify blocks are harmless.
command -v iverilog > /dev/null || fail "iverilog not found"
iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  $sources $cell_models > "$work/compile.log" 2>&1 || {
  grep -v "constant selects in always_\|ifnone with an edge-sensitive" "$work/compile.log" | head -20
  fail "compile failed, see $work/compile.log"
}

# RUN
# A plusarg such as +skip_reset is passed on to the bench.
timeout 600 vvp -n "$work/reset_xcheck.vvp" "$@" > "$work/run.log" 2>&1 || {
  tail -20 "$work/run.log"
  fail "simulation stopped, see $work/run.log"
}
grep "^reset_xcheck:\|Assertion\|ERROR\|FATAL" "$work/run.log" || true
grep -q "^reset_xcheck: PASS" "$work/run.log" || fail "see $work/run.log"
echo "reset_xsim: PASS"
