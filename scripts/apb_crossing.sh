#!/usr/bin/env bash
# Register crossing bench in Verilator, against the RTL of a source root
#   apb_crossing.sh OUT_DIR [SOURCE_ROOT]
set -uo pipefail

out=${1:-}
project=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${2:-$project}" && pwd)
sim_seconds=${SIM_SECONDS:-120}
jobs=${CROSSING_JOBS:-4}

verdict() {
  echo "apb-crossing: $1"
  [ "$2" -eq 0 ] || exit 1
  exit 0
}

[ -n "$out" ] || verdict "FAIL, no output folder given" 1
mkdir -p "$out" || verdict "FAIL, cannot create $out" 1
out=$(cd "$out" && pwd)
command -v verilator > /dev/null || verdict "FAIL, verilator not found" 1

# Wiring taken from the zrop_top that is compiled
python3 "$project/scripts/apb_crossing_wiring.py" "$root/rtl/zrop_top.sv" "$out/zrop_apb_crossing_wiring.svh" ||
  verdict "FAIL, the crossing could not be taken from $root/rtl/zrop_top.sv" 1

# Icarus reads the three crossing modules, but not every module that the
# file lists name, so the bench is built in Verilator.
files=$(PROJECT_ROOT=$root "$project/flow/lib/filelist.sh" "$root/rtl/slice.f" "$root/rtl/top.f") ||
  verdict "FAIL, the file lists of $root/rtl do not resolve" 1
rm -rf "$out/obj"
verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module zrop_apb_crossing_tb -o crossing \
  --Mdir "$out/obj" -I"$out" "$root"/rtl/models/*.sv "$project/tb/zrop_cell_models.sv" $files \
  "$project/tb/zrop_apb_crossing_tb.sv" > "$out/build.log" 2>&1 ||
  { grep -m5 '%Error' "$out/build.log"; verdict "FAIL, the bench does not build, see $out/build.log" 1; }

status=0
timeout "$sim_seconds" "$out/obj/crossing" +verilator+seed+1 > "$out/crossing.log" 2>&1 || status=$?
grep -E '^FAIL ' "$out/crossing.log" | head -8
summary=$(grep -m1 -E '^CROSSING [0-9]+ points' "$out/crossing.log" | sed 's/^CROSSING //')
if [ $status -eq 124 ]; then
  verdict "FAIL, the sweep ran past $sim_seconds s" 1
fi
if [ $status -eq 0 ] && grep -q '^CROSSING PASS$' "$out/crossing.log" &&
    ! grep -q -E '^FAIL |%Error|Assertion failed' "$out/crossing.log"; then
  verdict "PASS, $summary" 0
fi
verdict "FAIL, ${summary:-no summary} (exit $status, see $out/crossing.log)" 1
