#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/xreset/run.sh [--gates] [--netlist synth|final] [--edit SED_FILE --file RTL_FILE] [--plusargs FILE]... [--out DIR]"
gates=0
netlist=synth
edit=""
edit_file=""
plusargs_files=()
out=build/scantest/xreset
while [ $# -gt 0 ]; do
  case $1 in
    --gates) gates=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --file) edit_file=$2; shift 2 ;;
    --plusargs) plusargs_files+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ ${#plusargs_files[@]} -eq 0 ] && plusargs_files=(default)

fail() {
  echo "xreset: ERROR $*"
  echo "XRESET FAIL"
  exit 1
}

start=$(date +%s)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=${BUILD:-build}

# Check the tools and the inputs
case $netlist in
  synth) netlist_file=1_synth.v ;;
  final) netlist_file=final.v ;;
  *) fail "--netlist takes synth or final, not $netlist" ;;
esac
[ -n "$edit" ] && [ -z "$edit_file" ] && fail "--edit needs --file"
[ $gates -eq 1 ] && [ -n "$edit" ] && [ $netlist != synth ] &&
  fail "an edited copy is synthesized, so it takes --netlist synth"
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in designs/dragontail.json sim/fakeram7_64x256.sv tests/xreset/xreset_tb.sv $edit; do
  [ -s $file ] || fail "$file is missing"
done
for file in "${plusargs_files[@]}"; do
  [ $file = default ] || [ -s $file ] || fail "$file is missing"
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

# Compile the RTL and the bench
# Icarus takes the immediate assertions and drops the concurrent ones.
if [ $gates -eq 0 ]; then
  echo "xreset: compiling the RTL of dragontail"
  iverilog -g2012 -gsupported-assertions -o $out/xreset.vvp -s xreset_tb $sources sim/fakeram7_64x256.sv \
    $clock_gate_model tests/xreset/xreset_tb.sv > $out/compile.log 2>&1 || fail "iverilog failed, see $out/compile.log"
fi

# Or synthesize the edited copy of the top in its own build folder, beside the shard of $BUILD
top_netlist=$build/dragontail/$netlist_file
if [ $gates -eq 1 ] && [ -n "$edit" ]; then
  python3 -c 'import json, sys
design = json.load(open("designs/dragontail.json"))
design["files"] = sys.argv[1].split()
json.dump(design, open(sys.argv[2], "w"), indent=2)' "$sources" $out/dragontail.json || fail "cannot write $out/dragontail.json"
  echo "xreset: synthesizing the edited top in $out/build"
  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory LEVEL=dragontail BUILD=$out/build \
    DESIGN_JSON=$out/dragontail.json synth > $out/synth.log 2>&1 || fail "synthesis of the edited top failed, see $out/synth.log"
  grep '^flow: dragontail 1_synth took' $out/synth.log
  top_netlist=$out/build/dragontail/1_synth.v
fi

# Or compile the netlists of both levels with the cell models
if [ $gates -eq 1 ]; then
  for file in $top_netlist $build/shard/$netlist_file; do
    [ -s $file ] || fail "$file is missing"
    echo "xreset: $file from $(date -r $file '+%F %T')"
  done
  bash tests/scan/cell_models.sh $out/models || fail "no cell models"
  echo "xreset: compiling the $netlist netlists of dragontail and shard"
  iverilog -g2012 -DGATES -o $out/xreset.vvp -s xreset_tb rtl/dragontail_pkg.sv $top_netlist $build/shard/$netlist_file \
    sim/fakeram7_64x256.sv $out/models/*.v tests/xreset/xreset_tb.sv > $out/compile.log 2>&1 ||
    fail "iverilog failed, see $out/compile.log"
fi
echo "xreset: compiled in $(( $(date +%s) - start )) s"

# Run from unknown state through both resets, once for each plusargs file
failed=0
for file in "${plusargs_files[@]}"; do
  name=$(basename $file .args)
  plusargs=""
  [ $file = default ] || plusargs=$(grep -v '^#' $file | tr '\n' ' ')
  echo "xreset: run $name with plusargs '$plusargs'"
  run_start=$(date +%s)
  timeout 1800 vvp -n $out/xreset.vvp $plusargs 2>&1 | tee $out/$name.log
  sim_status=${PIPESTATUS[0]}
  assertions=$(grep -cE '^(ERROR|FATAL|VVP ERROR)|^vvp: ' $out/$name.log)
  if [ $sim_status -ne 0 ]; then
    echo "xreset: run $name: vvp ended with status $sim_status, FAIL"
    failed=1
  elif [ $assertions -gt 0 ]; then
    echo "xreset: run $name: $assertions error messages in $out/$name.log, FAIL"
    failed=1
  elif ! grep -q '^xreset: bench PASS' $out/$name.log; then
    echo "xreset: run $name: no bench PASS in $out/$name.log, FAIL"
    failed=1
  else
    echo "xreset: run $name PASS in $(( $(date +%s) - run_start )) s"
  fi
done
echo "xreset: took $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] && echo "XRESET PASS" || echo "XRESET FAIL"
exit $failed
