#!/bin/bash
# Idle against full-load power

set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${FLOW_HOME:-}" ]; then
  echo "power: ERROR FLOW_HOME is not set"
  exit 1
fi

limit_percent=15
levels="shard dragontail"
design_json=designs/dragontail.json
out=build/power
declare -A database=([shard]=build/shard/5_place.odb [dragontail]=build/dragontail/5_place.odb)
declare -A macro_libs=([shard]="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" [dragontail]=build/shard/shard_SS.lib)
declare -A scope=([shard]=activity_tb.dragontail_tb.dut.u_shard0 [dragontail]=activity_tb.dragontail_tb.dut)

usage() {
  echo "usage: $0 [--limit PERCENT] [--levels 'shard dragontail'] [--db LEVEL=FILE] [--design JSON] [--out DIR]"
  exit 1
}

fail() {
  echo "power: ERROR $*"
  exit 1
}

# Read options
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit_percent=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --db) database[${2%%=*}]=${2#*=}; shift 2 ;;
    --design) design_json=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Check tools and inputs
for tool in verilator openroad python3 md5sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for level in $levels; do
  [ -n "${database[$level]:-}" ] || fail "unknown level $level"
  [ -f "${database[$level]}" ] || fail "database ${database[$level]} does not exist"
  [ -f "constraints/${level}_func.sdc" ] || fail "constraints/${level}_func.sdc does not exist"
  for lib in ${macro_libs[$level]}; do
    [ -f "$lib" ] || fail "macro Liberty $lib does not exist"
  done
done
[ -f "$design_json" ] || fail "$design_json does not exist"
mkdir -p $out
export TMPDIR=/tmp
threads=${THREADS:-4}

# Build the bench
# The build is reused while the sources and the Verilator version stay the same.
read -r design_files bench_files bench_includes < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(",".join(design["files"]), ",".join(bench["files"]), ",".join(bench["inc"]))
' "$design_json")
[ -n "$design_files" ] && [ -n "$bench_files" ] || fail "$design_json lists no design or bench files"
sources="${design_files//,/ } sim/fakeram7_64x256.sv tests/power/ICGx1_ASAP7_75t_R.sv ${bench_files//,/ } tests/power/activity_tb.sv"
includes=""
included=""
for directory in ${bench_includes//,/ }; do
  includes="$includes -I$directory"
  included="$included $(ls $directory/*.sv $directory/*.svh 2>/dev/null || true)"
done
stamp=$( { verilator --version; echo "$sources $includes"; md5sum $sources $included; } | md5sum | cut -d' ' -f1)
simulator=$out/sim/activity_tb
if [ -x $simulator ] && [ "$(cat $out/sim/stamp 2>/dev/null)" = "$stamp" ]; then
  echo "power: bench build is current"
else
  echo "power: building the bench with Verilator"
  rm -rf $out/sim
  verilator --binary --timing --trace -j $threads -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module activity_tb $includes --Mdir $out/sim -o activity_tb $sources > $out/sim_build.log 2>&1 \
    || fail "the bench build failed, see $out/sim_build.log"
  echo "$stamp" > $out/sim/stamp
fi

# Simulate each run
# The first pass finds the bench's measurement window and the second dumps it.
declare -A window_from window_to
for test in workload idle; do
  case $test in
    workload) from_key=load_from_ns; to_key=load_to_ns ;;
    idle) from_key=idle_from_ns; to_key=idle_to_ns ;;
  esac
  echo "power: simulating +test=$test"
  $simulator +test=$test > $out/$test.log 2>&1 || fail "the bench failed in +test=$test, see $out/$test.log"
  grep -q "^BENCH PASS" $out/$test.log || fail "no BENCH PASS in +test=$test, see $out/$test.log"
  window_from[$test]=$(awk -v key=$from_key '$1 == "FIGURE" && $2 == key {print $3}' $out/$test.log)
  window_to[$test]=$(awk -v key=$to_key '$1 == "FIGURE" && $2 == key {print $3}' $out/$test.log)
  [ -n "${window_from[$test]}" ] && [ -n "${window_to[$test]}" ] || fail "the bench printed no $from_key or $to_key"
  echo "power: $test window ${window_from[$test]} to ${window_to[$test]} ns"
  $simulator +test=$test +from_ns=${window_from[$test]} +vcd=$out/$test.vcd > $out/$test-dump.log 2>&1 \
    || fail "the dumping run of +test=$test failed, see $out/$test-dump.log"
  grep -q "^BENCH PASS" $out/$test-dump.log || fail "no BENCH PASS in the dumping run of +test=$test"
  [ -s $out/$test.vcd ] || fail "$out/$test.vcd is empty"
done

# Report power
for level in $levels; do
  for test in workload idle; do
    echo "power: $level $test: starting OpenROAD"
    DB=${database[$level]} SDC=constraints/${level}_func.sdc MACRO_LIBS="${macro_libs[$level]}" \
      RTL_FILES="${design_files//,/ }" VCD=$out/$test.vcd SCOPE=${scope[$level]} FROM_NS=${window_from[$test]} TO_NS=${window_to[$test]} \
      TEST=$test OUT=$out/$level-$test \
      openroad -no_init -no_splash -exit -threads $threads scripts/power_ratio.tcl > $out/$level-$test.log 2>&1 \
      || fail "OpenROAD failed on $level $test, see $out/$level-$test.log"
    grep "^power: $level $test:\|^power_activity:" $out/$level-$test.log
    echo "power: $level $test: unmatched pins and their reasons in $out/$level-$test/unmatched.txt"
  done
done

# Judge the ratio
figure() {
  local value
  value=$(awk -v key=$2 '$1 == key {sub(/^[^ ]+ /, ""); print}' $1)
  [ -n "$value" ] || fail "$1 has no $2"
  echo "$value"
}
status=0
judge() {
  local level=$1 load=$2 idle=$3 role=${4:-target} ratio verdict
  read -r ratio verdict < <(awk -v idle=$idle -v load=$load -v limit=$limit_percent 'BEGIN {
    if (load <= 0) { print "n/a FAIL"; exit }
    ratio = 100 * idle / load
    printf "%.2f %s\n", ratio, (ratio <= limit ? "PASS" : "FAIL")
  }')
  if [ "$role" = information ] && [ "$ratio" != n/a ]; then
    verdict="($verdict, information)"
  fi
  printf "%-12s %14.4f %14.4f %8s%% %7s%%  %s\n" $level $load $idle $ratio $limit_percent "$verdict"
  [ "$verdict" = FAIL ] && status=1
  return 0
}

# Judge the subsystem when both levels run
# The thermal budget is per segment, so the limit applies to the assembled
# subsystem, and each level's own share is printed beside it.
role=target
if [[ " $levels " == *" shard "* && " $levels " == *" dragontail "* ]]; then
  role=information
fi
echo
printf "%-12s %14s %14s %9s %8s  %s\n" level "full load mW" "idle mW" ratio limit verdict
for level in $levels; do
  load=$(figure $out/$level-workload/power.txt standard_cell_mw)
  idle=$(figure $out/$level-idle/power.txt standard_cell_mw)
  judge $level $load $idle $role
done

# Add up the subsystem
# Shard 0's activity stands for every shard, since the workload spreads over all instruments.
if [[ " $levels " == *" shard "* && " $levels " == *" dragontail "* ]]; then
  copies=$(figure $out/dragontail-workload/power.txt copies_shard)
  shard_load=$(figure $out/shard-workload/power.txt standard_cell_mw)
  shard_idle=$(figure $out/shard-idle/power.txt standard_cell_mw)
  top_load=$(figure $out/dragontail-workload/power.txt standard_cell_mw)
  top_idle=$(figure $out/dragontail-idle/power.txt standard_cell_mw)
  load=$(awk -v copies=$copies -v shard=$shard_load -v top=$top_load 'BEGIN { printf "%.6f", top + copies * shard }')
  idle=$(awk -v copies=$copies -v shard=$shard_idle -v top=$top_idle 'BEGIN { printf "%.6f", top + copies * shard }')
  judge subsystem $load $idle
  echo "power: subsystem is the top and $copies shards, each shard with shard 0's activity"
fi
echo "power: standard cells only, at SS (0.63 V, 100 C), macros left out"
for level in $levels; do
  clock_mode=$(figure $out/$level-workload/power.txt clock_mode)
  echo "power: $level clock network $clock_mode"
done
exit $status
