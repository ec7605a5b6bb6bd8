#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: checks_failures.sh PAGE_CHANNEL_PLACED.odb COMBINER_WIDTH"
  exit 2
fi
placed=$1
combiner_width=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_WORK:-$root/build/checks}/failures
mkdir -p "$work"
cd "$root"
passed=()

# Runs a check that must fail, and shows its verdict.
expect_failure() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    passed+=("$name")
    echo "$name: PASSED on a bad input, see $work/$name.log"
  else
    echo "$name: $(grep -i "fail" "$work/$name.log" | tail -1)"
  fi
}

# BAD INPUTS
BAD_IN=$placed BAD_OUT=$work/page_channel_bad.odb \
  openroad -no_init -no_splash -exit tests/cases/checks_floorplan_bad.tcl > "$work/damage.log" 2>&1 || {
  echo "checks_failures: could not damage $placed, see $work/damage.log"
  exit 1
}
BAD_IN=$placed BAD_OUT=$work/spare_clocks_bad.odb \
  openroad -no_init -no_splash -exit tests/cases/checks_spare_clocks_bad.tcl > "$work/spare_clocks_bad.log" 2>&1 || {
  echo "checks_failures: could not add spare cells to $placed, see $work/spare_clocks_bad.log"
  exit 1
}
printf 'read_db %s\nwrite_verilog %s\n' "$placed" "$work/page_channel.v" | \
  openroad -no_init -no_splash -exit > "$work/write_verilog.log" 2>&1
python3 tests/cases/checks_scan_break.py enable "$work/page_channel.v" "$work/page_channel_enable.v" || exit 1
klayout -b -r tests/cases/checks_wells_bad.py -rd out="$work/wells_bad.gds" > "$work/wells_bad.log" 2>&1 || {
  echo "checks_failures: could not write $work/wells_bad.gds, see $work/wells_bad.log"
  exit 1
}
# The lockstep check with its mismatch held at 0.
rm -rf "$work/lockstep_rtl"
cp -r rtl "$work/lockstep_rtl"
sed -i 's/mismatch\[link\] = links\[link\] && .*;/mismatch[link] = 1'"'"'b0;/' "$work/lockstep_rtl/lockstep_check.sv"
grep -q "mismatch\[link\] = 1'b0;" "$work/lockstep_rtl/lockstep_check.sv" || {
  echo "checks_failures: could not break $work/lockstep_rtl/lockstep_check.sv"
  exit 1
}

# CHECKS
expect_failure floorplan env CHECK_LEVEL=page_channel CHECK_ODB="$work/page_channel_bad.odb" \
  COMBINER_WIDTH="$combiner_width" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure spare_clocks env CHECK_ODB="$work/spare_clocks_bad.odb" \
  openroad -no_init -no_splash -exit scripts/check_spare_clocks.tcl
expect_failure slvt python3 scripts/check_slvt.py tests/cases/checks_slvt_bad.v
expect_failure reset scripts/reset_xsim.sh +skip_reset
expect_failure scan scripts/scan_shift.sh page_channel "$work/page_channel_enable.v"
expect_failure flat env FLAT_SIGNOFF="$work/no_signoff_run" sta -no_init -no_splash -exit scripts/flat_timing.tcl
expect_failure ir python3 scripts/ir_split.py --reports tests/cases/checks_ir_bad
expect_failure wells klayout -b -r scripts/check_wells.py -rd gds="$work/wells_bad.gds"
expect_failure lockstep scripts/lockstep_sim.sh "$work/lockstep_rtl"

if [ ${#passed[@]} -gt 0 ]; then
  echo "checks_failures: FAIL (${passed[*]} passed)"
  exit 1
fi
echo "checks_failures: PASS, every check failed on its bad input"
