#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=${CHECKS_WORK:-$root/build/checks}
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: scan_shift.sh LEVEL NETLIST.v|DATABASE.odb [PARTITION.v|.odb ...]"
  echo "       The level's own netlist comes first. A top needs its partitions' netlists too."
  fail "arguments"
fi
level=$1
shift
work=$checks/scan_shift/$level
mkdir -p "$work"
cd "$root"
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# NETLISTS
# A database is written out as Verilog first.
netlists=()
for input in "$@"; do
  [ -r "$input" ] || fail "missing $input"
  if [[ $input == *.odb ]]; then
    netlist=$work/netlist_${#netlists[@]}.v
    echo "read_db $input
write_verilog $netlist" | openroad -no_init -no_splash -exit > "$work/write_verilog.log" 2>&1
    [ -s "$netlist" ] || fail "could not write a netlist from $input, see $work/write_verilog.log"
    netlists+=("$netlist")
  else
    netlists+=("$input")
  fi
done

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies
# without the shared primitives. Icarus must read the primitives, which are in
# the RVT INVBUF file, before the flops that use them.
# The flops switch in zero time, so a flop on a deeper branch of the clock tree
# could take its neighbour's new value, depending on the order in which the
# simulator evaluates zero-delay events. Every flop output gets 10 ps to avoid it.
cells=$checks/scan_shift/cells
mkdir -p "$cells"
cell_models=()
for source in "$stdcells"/asap7sc7p5t_*.v "$stdcells/empty.v"; do
  [ -r "$source" ] || fail "missing $source"
  name=$(basename "$source" .v)
  sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$source" > "$cells/${name}_R.v"
  cell_models+=("$cells/${name}_R.v")
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$cells/${name}_R.v" > "$cells/${name}_$flavour.v"
    cell_models+=("$cells/${name}_$flavour.v")
  done
done

# CHAINS
python3 scripts/scan_chains.py "$level" "${netlists[@]}" --table "$work/chains.txt" \
  --wrapper "$work/scan_shift_dut.sv" || fail "chain trace"
width=$(wc -l < "$work/chains.txt")

# SIMULATION
# The sensor model reads its readings from the bench package.
iverilog -g2012 -gsupported-assertions -DSCAN_WIDTH="$width" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/sensor_stimulus.sv tb/scan_shift_tb.sv "$work/scan_shift_dut.sv" "${netlists[@]}" models/*.sv \
  "${cell_models[@]}" > "$work/compile.log" 2>&1 || {
  grep -v "ifnone with an edge-sensitive\|constant selects in always_" "$work/compile.log" | head -20
  fail "compile failed, see $work/compile.log"
}
timeout 1800 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || {
  tail -20 "$work/run.log"
  fail "simulation stopped, see $work/run.log"
}
grep "^scan_shift:" "$work/run.log" || true
grep -q "^scan_shift: PASS" "$work/run.log" || fail "see $work/run.log"
echo "scan_shift $level: PASS"
