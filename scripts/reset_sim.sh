#!/usr/bin/env bash
# Four-state reset and metadata lookup simulations in Icarus Verilog
set -uo pipefail

mode=${1:-}
out=${2:-}
project=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${3:-$project}" && pwd)
sim_seconds=${SIM_SECONDS:-300}

verdict() {
  echo "reset-sim $mode: $1"
  [ "$2" -eq 0 ] || exit 1
  exit 0
}

case "$mode" in
  reset|lookup) ;;
  *) echo "usage: reset_sim.sh reset|lookup OUT_DIR [SOURCE_ROOT]"; exit 2 ;;
esac
[ -n "$out" ] || verdict "FAIL, no output folder given" 1
mkdir -p "$out" || verdict "FAIL, cannot create $out" 1
out=$(cd "$out" && pwd)

# Tools and kit models
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || verdict "FAIL, $tool not found" 1
done
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_lib=${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
for file in "$cell_model" "$cell_lib"; do
  [ -f "$file" ] || verdict "FAIL, kit file $file not found (is FLOW_HOME set?)" 1
done

# Sources
slice_files=$(PROJECT_ROOT=$root "$project/flow/lib/filelist.sh" "$root/rtl/slice.f") ||
  verdict "FAIL, rtl/slice.f does not resolve" 1
top_files=$(PROJECT_ROOT=$root "$project/flow/lib/filelist.sh" "$root/rtl/slice.f" "$root/rtl/top.f") ||
  verdict "FAIL, rtl/top.f does not resolve" 1
models=$(ls "$root"/rtl/models/*.sv | tr '\n' ' ') || verdict "FAIL, no models in rtl/models" 1

# RTL in Icarus
# Icarus does not take every construct of the RTL, so the bench runs on a
# netlist that Yosys writes from it. Registers stay always blocks without init
# values, so they start unknown.
status=0
iverilog -g2012 -o "$out/rtl_top.vvp" -s zrop_top $top_files $models "$cell_model" > "$out/icarus_rtl.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  echo "reset-sim $mode: Icarus accepts the RTL, the netlist is simulated because the bench uses its names"
else
  lines=$(grep ': error:' "$out/icarus_rtl.log" | sed -e "s:$root/::" -e 's/: error:.*//' | sort -u | paste -sd ' ' -)
  echo "reset-sim $mode: Icarus rejects the RTL at $lines (see $out/icarus_rtl.log), so the Yosys netlist is simulated"
fi

# Yosys netlist of one level
netlist() {
  local top=$1
  shift
  yosys -q -l "$out/$top.yosys.log" -p "read_liberty -lib $cell_lib;
    read_slang --top $top --blackboxed-module fakeram_256x128 --blackboxed-module fakeregfile_128x64 $* $models;
    hierarchy -top $top; proc; opt_clean; bwmuxmap;
    write_verilog -noattr $out/$top.v" > /dev/null 2>&1
}

# One bench: $1 name, $2 netlist top, $3 bench top, rest bench files
simulate() {
  local name=$1 top=$2 bench=$3
  shift 3
  iverilog -g2012 -o "$out/$name.vvp" -s "$bench" "$@" "$out/$top.v" $models "$cell_model" \
    > "$out/$name.compile.log" 2>&1 || { echo "reset-sim $mode: $name does not compile, see $out/$name.compile.log"; return 1; }
  local status=0
  timeout "$sim_seconds" vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || status=$?
  grep -E '^(RESET|LOOKUP) ' "$out/$name.log" | grep -v -E '^(RESET|LOOKUP) (PASS|FAIL)' | head -40
  if [ $status -eq 124 ]; then
    echo "reset-sim $mode: $name ran past $sim_seconds s"
    return 1
  fi
  grep -E '^(RESET|LOOKUP) (PASS|FAIL)' "$out/$name.log" || { echo "reset-sim $mode: $name ended without a verdict (exit $status), see $out/$name.log"; return 1; }

  # Assertions of the RTL survive in the netlist, and Icarus reports a failed one as an error
  local failed_assertions
  failed_assertions=$(grep -c '^ERROR: ' "$out/$name.log")
  if [ "$failed_assertions" -ne 0 ]; then
    echo "reset-sim $mode: $name failed $failed_assertions RTL assertions, first at $(grep -m1 '^ERROR: ' "$out/$name.log" | sed 's/^ERROR: //') ($(grep -m1 -A1 '^ERROR: ' "$out/$name.log" | tail -1 | sed 's/^ *//'))"
    return 1
  fi
  grep -q -E '^(RESET|LOOKUP) PASS' "$out/$name.log" && [ $status -eq 0 ]
}

# Benches
failed=()
if [ "$mode" = reset ]; then
  netlist zrop_slice $slice_files || verdict "FAIL, Yosys stopped on zrop_slice, see $out/zrop_slice.yosys.log" 1
  netlist zrop_top $top_files || verdict "FAIL, Yosys stopped on zrop_top, see $out/zrop_top.yosys.log" 1
  simulate reset_slice zrop_slice zrop_reset_slice_tb "$project/tb/zrop_reset_tb.sv" || failed+=(zrop_slice)
  simulate reset_top zrop_top zrop_reset_top_tb "$project/tb/zrop_reset_tb.sv" || failed+=(zrop_top)
else
  netlist zrop_top $top_files || verdict "FAIL, Yosys stopped on zrop_top, see $out/zrop_top.yosys.log" 1
  simulate lookup zrop_top zrop_lookup_tb "$project/tb/zrop_reset_tb.sv" "$project/tb/zrop_lookup_tb.sv" || failed+=(zrop_top)
fi

if [ ${#failed[@]} -eq 0 ]; then
  verdict "PASS (netlist of the RTL, not the RTL itself)" 0
fi
verdict "FAIL at ${failed[*]}" 1
