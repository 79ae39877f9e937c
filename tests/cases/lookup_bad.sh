#!/usr/bin/env bash
# Copy of the RTL with two more flops on the metadata answer under each slice, for the lookup
# count's own check. One flop would give 7 cycles, which the bound still allows.
#   lookup_bad.sh OUT_DIR
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: lookup_bad.sh OUT_DIR}

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$project/rtl" "$out/rtl"

file=$out/rtl/zrop_slice_port.sv
sed -i \
  -e 's/^  localparam int DEPTH = 4;$/&\n  logic [1:0] rsp_valid_late;/' \
  -e "s/^      md_rsp_valid <= 1'b0;$/&\n      rsp_valid_late <= '0;/" \
  -e 's/^      md_rsp_valid <= rsp_valid;$/      md_rsp_valid <= rsp_valid_late[1];\n      rsp_valid_late <= {rsp_valid_late[0], rsp_valid};/' \
  "$file"
if [ "$(grep -c 'rsp_valid_late' "$file")" -ne 4 ]; then
  echo "lookup_bad: the answer flops of zrop_slice_port.sv were not found"
  exit 1
fi
echo "lookup_bad: $file answers two cycles late"
