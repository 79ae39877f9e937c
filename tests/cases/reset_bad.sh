#!/usr/bin/env bash
# Copy of the RTL whose intake skid count has no reset, for the reset simulation's own check
#   reset_bad.sh OUT_DIR
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: reset_bad.sh OUT_DIR}

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$project/rtl" "$out/rtl"

file=$out/rtl/zrop_intake.sv
before=$(grep -c "skid_count    <= 2'd0;" "$file" || true)
sed -i "/^      skid_count    <= 2'd0;$/d" "$file"
after=$(grep -c "skid_count    <= 2'd0;" "$file" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "reset_bad: the skid_count reset was not found once in zrop_intake.sv"
  exit 1
fi
echo "reset_bad: $file has no skid_count reset"
