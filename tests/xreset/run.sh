#!/bin/bash
# Four-state reset simulation of the RTL

set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/xreset/run.sh [--gates] [--edit SED_FILE --file RTL_FILE] [--plusargs FILE] [--out DIR]"
gates=0
edit=""
edit_file=""
plusargs_file=""
out=build/scantest/xreset
while [ $# -gt 0 ]; do
  case $1 in
    --gates) gates=1; shift ;;
    --edit) edit=$2; shift 2 ;;
    --file) edit_file=$2; shift 2 ;;
    --plusargs) plusargs_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "xreset: ERROR $*"
  echo "XRESET FAIL"
  exit 1
}

start=$(date +%s)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Check the tools and the inputs
[ $gates -eq 1 ] && [ -n "$edit" ] && fail "--edit applies to the RTL, not to --gates"
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in designs/dragontail.json sim/fakeram7_64x256.sv tests/xreset/xreset_tb.sv $edit $plusargs_file; do
  [ -s $file ] || fail "$file is missing"
done
clock_gate_model=$(ls $cells/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -n 1)
[ -n "$clock_gate_model" ] || fail "no sequential cell models in $cells"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/dragontail.json) ||
  fail "cannot read the file list of designs/dragontail.json"
rm -rf $out
mkdir -p $out

# Edit a copy of one RTL file for a bad case
if [ -n "$edit" ]; then
  echo "$sources" | tr ' ' '\n' | grep -qx "$edit_file" || fail "$edit_file is not an RTL source"
  sed -f $edit $edit_file > $out/$(basename $edit_file)
  cmp -s $edit_file $out/$(basename $edit_file) && fail "$edit leaves $edit_file unchanged"
  echo "xreset: simulating a copy of $edit_file edited by $edit"
  diff $edit_file $out/$(basename $edit_file)
  sources=$(echo "$sources" | sed "s|$edit_file|$out/$(basename $edit_file)|")
fi
plusargs=""
if [ -n "$plusargs_file" ]; then
  plusargs=$(grep -v '^#' $plusargs_file)
  echo "xreset: plusargs $plusargs from $plusargs_file"
fi

# Compile the RTL and the bench
# Icarus takes the immediate assertions and drops the concurrent ones.
if [ $gates -eq 0 ]; then
  echo "xreset: compiling the RTL of dragontail"
  iverilog -g2012 -gsupported-assertions -o $out/xreset.vvp -s xreset_tb $sources sim/fakeram7_64x256.sv \
    $clock_gate_model tests/xreset/xreset_tb.sv > $out/compile.log 2>&1 || fail "iverilog failed, see $out/compile.log"
fi

# Or compile the synthesized netlists of both levels with the cell models
if [ $gates -eq 1 ]; then
  build=${BUILD:-build}
  for file in $build/dragontail/1_synth.v $build/shard/1_synth.v; do
    [ -s $file ] || fail "$file is missing"
    echo "xreset: $file from $(date -r $file '+%F %T')"
  done
  bash tests/scan/cell_models.sh $out/models || fail "no cell models"
  echo "xreset: compiling the synthesized netlists of dragontail and shard"
  iverilog -g2012 -o $out/xreset.vvp -s xreset_tb rtl/dragontail_pkg.sv $build/dragontail/1_synth.v $build/shard/1_synth.v \
    sim/fakeram7_64x256.sv $out/models/*.v tests/xreset/xreset_tb.sv > $out/compile.log 2>&1 ||
    fail "iverilog failed, see $out/compile.log"
fi

# Run from unknown state through both resets
echo "xreset: simulating"
timeout 1200 vvp -n $out/xreset.vvp $plusargs 2>&1 | tee $out/sim.log
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 0 ] || fail "vvp ended with status $sim_status"
echo "xreset: took $(( $(date +%s) - start )) s"

# Judge the run
assertions=$(grep -cE '^(ERROR|FATAL):' $out/sim.log)
if [ $assertions -gt 0 ]; then
  echo "xreset: $assertions assertion messages in $out/sim.log"
fi
if grep -q '^xreset: bench PASS' $out/sim.log && [ $assertions -eq 0 ]; then
  echo "XRESET PASS"
  exit 0
fi
echo "XRESET FAIL"
exit 1
