#!/bin/bash
# Own checks on bad inputs

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p $out
failures=0

# Run a check and compare its exit status and verdict
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > $out/$name.log 2>&1
  local actual=$?
  if [ $actual -eq $status ] && grep -q "$pattern" $out/$name.log; then
    echo "own_checks: $name: status $actual and '$pattern' as expected"
  else
    echo "own_checks: $name: MISS, status $actual, expected $status with '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# Build the small databases
echo "own_checks: building the small databases"
OUT=$out openroad -no_init -no_splash -exit -threads 4 tests/own_checks.tcl > $out/build.log 2>&1 || {
  echo "own_checks: ERROR building the databases failed, see $out/build.log"
  exit 1
}

# SLVT share, SLVT flop and SLVT clock gate
expect vt_share_over 1 "FAIL SLVT share" env DB=$out/placed.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl
expect vt_share_flop 1 "FAIL the plan allows no SLVT flop" env DB=$out/placed.odb VT_LIMIT_PCT=100 openroad -no_init -no_splash -exit scripts/vt_share.tcl
expect vt_share_clock_tree 1 "SLVT clock cell clkbuf" env DB=$out/cts.odb VT_LIMIT_PCT=100 openroad -no_init -no_splash -exit scripts/vt_share.tcl
expect vt_share_missing 1 "ERROR" env DB=$out/none.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl

# Hold buffer share
expect hold_share_before_cts 3 "not applicable before CTS" env DB=$out/placed.odb openroad -no_init -no_splash -exit scripts/hold_share.tcl
expect hold_share_after_cts 0 "PASS hold buffers are 0.00%" env DB=$out/cts.odb openroad -no_init -no_splash -exit scripts/hold_share.tcl
expect hold_share_over 1 "FAIL hold buffers" env DB=$out/hold.odb openroad -no_init -no_splash -exit scripts/hold_share.tcl
expect hold_share_missing 1 "ERROR" env DB=$out/none.odb openroad -no_init -no_splash -exit scripts/hold_share.tcl

# Power activity window beyond the dump
printf '$timescale 1ps $end\n$scope module top $end\n$var wire 1 ! a $end\n$upscope $end\n$enddefinitions $end\n#0\n0!\n#1000\n1!\n' > $out/short.vcd
echo "port - a" > $out/pins.txt
expect power_activity_short 2 "before the window ends" python3 scripts/power_activity.py --vcd $out/short.vcd \
  --scope top --pins $out/pins.txt --from-ns 0 --to-ns 5 --name top --out $out/renamed.vcd \
  --summary $out/summary.txt --unmatched $out/unmatched.txt

if [ $failures -gt 0 ]; then
  echo "own_checks: $failures misses"
  exit 1
fi
echo "own_checks: every check gave the expected verdict"
