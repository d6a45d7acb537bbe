#!/usr/bin/env bash
# ASAP7 cell models for the netlist simulations
set -euo pipefail

out_dir=${1:?usage: kit_models.sh OUT_DIR}
: "${FLOW_HOME:?FLOW_HOME is not set}"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$(dirname "$0")/asap7_sequential.v

# Check the sources
for group in AO INVBUF OA SIMPLE; do
  if [[ ! -f $cell_dir/asap7sc7p5t_${group}_RVT_TT_201020.v ]]; then
    echo "kit_models: $cell_dir/asap7sc7p5t_${group}_RVT_TT_201020.v is missing" >&2
    exit 1
  fi
done
[[ -f $sequential ]] || { echo "kit_models: $sequential is missing" >&2; exit 1; }
mkdir -p "$out_dir"

# Write each group at each threshold voltage
# The kit has Verilog for RVT only, so the LVT and SLVT files are the RVT
# ones with the cell suffix renamed. The UDP tables at the end of the
# combinational files belong to the kit's flip-flops and are dropped.
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    file=$out_dir/asap7_${group}_${vt}.v
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
      "$cell_dir/asap7sc7p5t_${group}_RVT_TT_201020.v" > "$file"
    echo "$file"
  done
  file=$out_dir/asap7_SEQ_${vt}.v
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$sequential" > "$file"
  echo "$file"
done

# Write empty modules for the cells without logic
# Taps, fillers and decaps appear in netlists written from a layout.
file=$out_dir/asap7_physical.v
awk '$1 == "MACRO" && $2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 "; endmodule" }' \
  "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef > "$file"
[[ -s $file ]] || { echo "kit_models: no physical cells found in the kit's LEF" >&2; exit 1; }
echo "$file"
