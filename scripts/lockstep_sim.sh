#!/usr/bin/env bash
set -euo pipefail

# usage: lockstep_sim.sh [RTL_DIR]
# Runs tb/lockstep_fault_tb.sv on the RTL of design.json, or on the same files
# taken from RTL_DIR, and passes only on the bench's own BENCH PASS.
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${CHECKS_WORK:-$root/build/checks}/lockstep_$(echo "$rtl" | md5sum | cut -c1-8)
mkdir -p "$work"
cd "$root"

fail() {
  echo "lockstep_sim: FAIL ($1)"
  exit 1
}

files=$(python3 -c "import json, os; print(' '.join(os.path.join('$rtl', os.path.basename(f)) for f in json.load(open('design.json'))['files']))") \
  || fail "design.json could not be read"
for file in $files; do
  [ -r "$file" ] || fail "missing $file"
done

# BUILD
# The sensor and store models come from models/, the kit cells from
# tb/cell_models.sv.
rm -rf "$work/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --top-module lockstep_fault_tb \
  -o bench --x-initial unique --x-assign unique -I"$root/tb" -I"$rtl" \
  tb/sensor_stimulus.sv tb/cell_models.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
  models/thermal_droop_sensor.sv $files tb/stripe_recovery_tb.sv tb/lockstep_fault_tb.sv \
  > "$work/build.log" 2>&1 || fail "build, see $work/build.log"
make -s -C "$work/obj" -f Vlockstep_fault_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || fail "compile, see $work/build.log"

# RUN
timeout 600 "$work/obj/bench" +test=lockstep +period_ns=0.909 > "$work/run.log" 2>&1 || true
grep -q "^BENCH PASS" "$work/run.log" || fail "$(grep -m1 -E "ERROR|BENCH FAIL|Error" "$work/run.log" || echo "no verdict"), see $work/run.log"
echo "lockstep_sim: PASS"
