#!/bin/bash
# ASAP7 cell models for gate-level simulation

set -uo pipefail

out=${1:?usage: tests/scan/cell_models.sh OUT_DIR}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Check the shipped models
libraries=$(ls $cells/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
if [ $(echo "$libraries" | grep -c .) -ne 5 ] || [ ! -s $cells/empty.v ]; then
  echo "models: ERROR expected five cell model files and empty.v in $cells"
  exit 1
fi
mkdir -p $out

# Copy them with two changes
# The shipped models have zero delays. Every flop and latch output gets 10 ps,
# so that a flop on a later clock branch never sees its neighbour's new value
# in the same time step. The L and SL flavours are renamed copies of the RVT
# models, since only RVT models are shipped and the function is the same.
for library in $libraries; do
  name=$(basename $library .v)
  if [[ $name == *_SEQ_* ]]; then
    sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $library > $out/${name}_R.v
    delayed=$(grep -c 'buf #(0.01)' $out/${name}_R.v)
    if [ $delayed -eq 0 ]; then
      echo "models: ERROR no flop output found to delay in $library"
      exit 1
    fi
    echo "models: delayed the outputs of $delayed flops and latches in $(basename $library)"
  else
    cp $library $out/${name}_R.v
  fi
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $out/${name}_R.v > $out/${name}_$flavour.v
  done
done

# Copy the physical-only cells in every flavour
# The filler and decap cells of the L flavour sit in the final netlists too.
cp $cells/empty.v $out/empty_R.v
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/empty.v > $out/empty_$flavour.v
done
echo "models: wrote the R, L and SL models to $out"
