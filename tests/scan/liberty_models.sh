#!/bin/bash
# ASAP7 cell models from Liberty for Verilator

set -uo pipefail

out=${1:?usage: tests/scan/liberty_models.sh OUT_DIR}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p $out

fail() {
  echo "models: ERROR $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
[ -s $platform/verilog/stdcell/empty.v ] || fail "$platform/verilog/stdcell/empty.v is missing"

for flavour in R L SL; do
  # Find the five TT libraries of the flavour
  libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}VT_TT_nldm_*.lib* 2> /dev/null)
  [ $(echo "$libraries" | grep -c .) -eq 5 ] || fail "expected five ${flavour}VT TT libraries in $platform/lib/NLDM"

  # Convert every cell with a function
  # read_liberty leaves out the clock gates, whose state is a statetable.
  models=$out/cells_$flavour.v
  yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' $libraries) write_verilog -noattr $models" \
    > $out/yosys_$flavour.log 2>&1 || fail "yosys could not read the ${flavour}VT libraries, see $out/yosys_$flavour.log"

  # Write the clock gates
  # Every one must be latch_posedge_precontrol: a latch open while CLK is low
  # takes ENA or SE, and GCLK is CLK and the latch.
  listing=$out/cells_$flavour.txt
  for library in $libraries; do
    if [[ $library == *.gz ]]; then zcat $library; else cat $library; fi
  done | awk '
    /^ *cell *\(/ { name = $0; sub(/.*cell *\( *"?/, "", name); sub(/"? *\).*/, "", name); print name, "cell" }
    /clock_gating_integrated_cell/ { kind = $0; sub(/.*: */, "", kind); sub(/ *;.*/, "", kind); print name, kind }
  ' > $listing
  gates=0
  while read -r name kind; do
    [ $kind = latch_posedge_precontrol ] || fail "$name is a clock gate of kind $kind"
    grep -q "^module $name(" $models && fail "$name has a model from read_liberty already"
    cat >> $models << EOF
module $name(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
EOF
    gates=$((gates + 1))
  done < <(awk '$2 != "cell"' $listing)
  [ $gates -gt 0 ] || fail "no clock gate found in the ${flavour}VT libraries"

  # Check that every cell has a model
  missing=$(awk '$2 == "cell" { print $1 }' $listing | while read -r name; do
    grep -q "^module $name(" $models || echo $name
  done)
  [ -z "$missing" ] || fail "no model for $(echo $missing)"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $platform/verilog/stdcell/empty.v > $out/empty_$flavour.v
  echo "models: $(grep -c '^module' $models) ${flavour}VT cells from Liberty, $gates of them clock gates written here"
done
