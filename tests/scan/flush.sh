#!/bin/bash
# Scan flush of a final netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/flush.sh shard|dragontail [--simulator verilator|iverilog] [--netlist FILE] [--shard-netlist FILE] [--out DIR]"
level=${1:-}
shift || true
netlist=build/$level/final.v
shard_netlist=build/shard/final.v
out=build/scantest/$level
simulator=verilator
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --shard-netlist) shard_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "flush: ERROR $*"
  echo "FLUSH FAIL"
  exit 1
}

start=$(date +%s)
timeout_seconds=${FLUSH_TIMEOUT:-14400}

# Check the level, the tools and the inputs
case $level in
  shard) netlists="$netlist" ;;
  dragontail) netlists="$netlist $shard_netlist" ;;
  *) echo "$usage"; exit 2 ;;
esac
case $simulator in
  verilator) tools="verilator yosys make c++" ;;
  iverilog) tools="iverilog vvp" ;;
  *) echo "$usage"; exit 2 ;;
esac
for tool in $tools python3 timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $netlists sim/fakeram7_64x256.sv rtl/dragontail_pkg.sv; do
  [ -s $file ] || fail "$file is missing"
done

# Copy the netlists, which a flow run may rewrite meanwhile
rm -rf $out
mkdir -p $out
copies=""
for file in $netlists; do
  copy=$out/$(basename $(dirname $file))_$(basename $file)
  cp $file $copy || fail "cannot copy $file"
  copies="$copies $copy"
  echo "flush: $file from $(date -r $file '+%F %T')"
done

# Prepare the cell models
# The trace and Icarus read the shipped models. Verilator gets models made
# from Liberty, since it builds the shipped primitives into far more code.
bash tests/scan/cell_models.sh $out/models || fail "no cell models"
if [ $simulator = verilator ]; then
  bash tests/scan/liberty_models.sh $out/liberty || fail "no cell models from Liberty"
fi

# Trace the chains in the netlist
echo "flush: tracing the chains of $level"
python3 tests/scan/trace_chains.py --top $level $(printf -- '--netlist %s ' $copies) \
  --models "$out/models/*.v" --models sim/fakeram7_64x256.sv --out $out/chains.txt 2>&1 | tee $out/trace.log
trace_status=${PIPESTATUS[0]}
[ -s $out/chains.txt ] || fail "the trace wrote no chain file, see $out/trace.log"

# Compile the bench
echo "flush: compiling the bench with $simulator"
if [ $simulator = verilator ]; then
  # Drop the instances without connections
  # These are the fill, decap and tap cells, four in five instances of the top.
  sources=""
  for copy in $copies; do
    grep -vE '^ *[A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\);$' $copy > ${copy%.v}_sim.v || fail "cannot write ${copy%.v}_sim.v"
    sources="$sources ${copy%.v}_sim.v"
  done

  # Verilate the shard once for its eight copies at the top
  # Verilator's makefile runs a block's Verilation twice under make -j, so that
  # step is made alone before the parallel build.
  hierarchy=""
  if [ $level = dragontail ]; then
    printf '`verilator_config\nhier_block -module "shard"\n' > $out/shard.vlt
    hierarchy="--hierarchical $out/shard.vlt"
  fi
  # Start every variable and undriven net at a random value from a fixed seed,
  # so that no broken chain passes on a zero that two-state simulation supplies.
  verilator --cc --exe --main --timing --threads 1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ${level}_flush_tb $hierarchy \
    --Mdir $out/obj -o flush rtl/dragontail_pkg.sv tests/scan/flush_check.sv tests/scan/${level}_flush_tb.sv \
    $sources sim/fakeram7_64x256.sv $out/liberty/*.v > $out/compile.log 2>&1 ||
    fail "verilator failed, see $out/compile.log"
  if [ $level = dragontail ]; then
    make -C $out/obj -f V${level}_flush_tb_hier.mk Vshard/Vshard.mk >> $out/compile.log 2>&1 ||
      fail "verilator failed on the shard, see $out/compile.log"
  fi
  threads=${FLUSH_THREADS:-4}
  make -C $out/obj -j $threads -f V${level}_flush_tb.mk >> $out/compile.log 2>&1 ||
    fail "the build failed, see $out/compile.log"
  grep -E '^%(Warning|Error)' $out/compile.log | head -n 20
  simulate="$out/obj/flush +verilator+rand+reset+2 +verilator+seed+1"
else
  iverilog -g2012 -o $out/flush.vvp -s ${level}_flush_tb rtl/dragontail_pkg.sv tests/scan/flush_check.sv \
    tests/scan/${level}_flush_tb.sv $copies sim/fakeram7_64x256.sv $out/models/*.v > $out/compile.log 2>&1 ||
    fail "iverilog failed, see $out/compile.log"
  grep -v 'sorry: ifnone with an edge-sensitive path' $out/compile.log | head -n 20
  simulate="vvp -n $out/flush.vvp"
fi
echo "flush: compiled after $(( $(date +%s) - start )) s"

# Shift the patterns
echo "flush: simulating with $simulator"
timeout $timeout_seconds stdbuf -oL $simulate +chains=$out/chains.txt 2>&1 | tee $out/sim.log
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && fail "the simulation timed out after $timeout_seconds s"
[ $sim_status -eq 0 ] || fail "the simulation ended with status $sim_status"
grep -q '^flush: done' $out/sim.log || fail "the simulation did not finish, see $out/sim.log"

# Judge the chains
chains=$(grep -c . $out/chains.txt)
passed=$(grep -cE '^flush: chain +[0-9]+ .*, PASS$' $out/sim.log)
failed=$(grep -cE '^flush: chain +[0-9]+ .*, FAIL$' $out/sim.log)
echo "flush: $level took $(( $(date +%s) - start )) s"
if [ $trace_status -ne 0 ]; then
  echo "flush: the trace found broken chains or flops on no chain"
fi
if [ $trace_status -eq 0 ] && [ $passed -eq $chains ] && [ $failed -eq 0 ]; then
  echo "flush: $passed of $chains chains pass"
  echo "FLUSH PASS"
  exit 0
fi
echo "flush: $passed of $chains chains pass, $failed fail"
echo "FLUSH FAIL"
exit 1
