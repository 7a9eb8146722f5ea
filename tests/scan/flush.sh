#!/bin/bash
# Scan flush of a final netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/flush.sh shard|dragontail [--netlist FILE] [--shard-netlist FILE] [--out DIR]"
level=${1:-}
shift || true
netlist=build/$level/final.v
shard_netlist=build/shard/final.v
out=build/scantest/$level
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --shard-netlist) shard_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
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
for tool in iverilog vvp python3 timeout stdbuf; do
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
bash tests/scan/cell_models.sh $out/models || fail "no cell models"

# Trace the chains in the netlist
echo "flush: tracing the chains of $level"
python3 tests/scan/trace_chains.py --top $level $(printf -- '--netlist %s ' $copies) \
  --models "$out/models/*.v" --models sim/fakeram7_64x256.sv --out $out/chains.txt 2>&1 | tee $out/trace.log
trace_status=${PIPESTATUS[0]}
[ -s $out/chains.txt ] || fail "the trace wrote no chain file, see $out/trace.log"

# Compile the bench
echo "flush: compiling the bench"
iverilog -g2012 -o $out/flush.vvp -s ${level}_flush_tb rtl/dragontail_pkg.sv tests/scan/flush_check.sv \
  tests/scan/${level}_flush_tb.sv $copies sim/fakeram7_64x256.sv $out/models/*.v > $out/compile.log 2>&1 ||
  fail "iverilog failed, see $out/compile.log"
grep -v 'sorry: ifnone with an edge-sensitive path' $out/compile.log | head -n 20

# Shift the patterns
echo "flush: simulating, which takes about a minute per 1,000 scan flops"
timeout $timeout_seconds stdbuf -oL vvp -n $out/flush.vvp +chains=$out/chains.txt 2>&1 | tee $out/sim.log
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && fail "the simulation timed out after $timeout_seconds s"
[ $sim_status -eq 0 ] || fail "vvp ended with status $sim_status"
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
