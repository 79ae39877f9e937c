#!/usr/bin/env bash
# core_clk tree targets of zrop_top and its slices, at every corner
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
build=${BUILD:-build}
out=${CLOCK_OUT:-$build/clock_targets}
corners=${CLOCK_CORNERS:-slow typical fast}
timeout=${CLOCK_TIMEOUT:-1800}

# Limits in ps: slice tap spread, insertion delay and skew
spread_limit=15
insertion_limit=595
skew_limit=100

# Databases and parasitics
# A SPEF variable set to an empty string means that parasitics are estimated
# from placement, for a database that has no SPEF yet.
top_folder=$build/zrop_top/results/asap7/zrop_top/base
slice_folder=$build/zrop_slice/results/asap7/zrop_slice/base
top_db=${CLOCK_TOP_DB:-$top_folder/6_final.odb}
slice_db=${CLOCK_SLICE_DB:-$slice_folder/6_final.odb}
top_spef=${CLOCK_TOP_SPEF-$top_folder/6_final.spef}
slice_spef=${CLOCK_SLICE_SPEF-$slice_folder/6_final.spef}
views=${CLOCK_SLICE_VIEWS:-$build/zrop_slice/views}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.row "$out"/*.txt "$out"/*.log
failures=()

# Libraries
# The cell lists are the flow's own, every Vt. The SRAM views are typical
# only and serve every corner.
libraries() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/zrop_slice/config.mk" \
    PROJECT_ROOT="$root" WORK_HOME="$out/orfs" "print-$1" 2> /dev/null | sed -n "s/^$1: //p"
}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
sram_libs="$nldm/fakeram_256x128.lib $nldm/fakeregfile_128x64.lib"
declare -A kit
kit[slow]=$(libraries WC_NLDM_LIB_FILES)
kit[typical]=$(libraries TC_NLDM_LIB_FILES)
kit[fast]=$(libraries BC_NLDM_LIB_FILES)

# Inputs
echo "core_clk tree targets of zrop_top, corners $corners"
show() {
  local label=$1 file=$2
  if [ -z "$file" ]; then
    printf '  %-16s none, parasitics ESTIMATED from placement\n' "$label"
  elif [ -f "$file" ]; then
    printf '  %-16s %s\n' "$label" "$file"
  else
    printf '  %-16s %s (missing)\n' "$label" "$file"
    failures+=("missing file $file")
  fi
}
show "top database" "$top_db"
show "top SPEF" "$top_spef"
show "slice database" "$slice_db"
show "slice SPEF" "$slice_spef"
for corner in $corners; do
  if [ -z "${kit[$corner]+set}" ]; then
    failures+=("unknown corner $corner")
    continue
  fi
  count=$(echo ${kit[$corner]} | wc -w)
  printf '  %-16s %s kit files, fakeram_256x128, fakeregfile_128x64\n' "Liberty $corner" "$count"
  [ "$count" -gt 0 ] || failures+=("the flow printed no cell list for $corner")
  show "slice view" "$views/zrop_slice_$corner.lib"
  for file in ${kit[$corner]} $sram_libs; do
    [ -f "$file" ] || failures+=("missing file $file")
  done
done

if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAIL %s\n' "${failures[@]}"
  echo "clock targets: FAIL, ${#failures[@]} inputs missing, no session run"
  exit 1
fi

# Sessions
# OpenROAD holds one database a session, so each corner takes a slice
# session and then a top session that reads the slice's figures.
session() {
  local level=$1 corner=$2 db=$3 spef=$4 libs=$5
  local log=$out/${level}_$corner.log start status
  start=$(date +%s)
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_OUT=$out CLOCK_DB=$db CLOCK_SPEF=$spef CLOCK_LIBS=$libs \
    CLOCK_LIMITS="$spread_limit $insertion_limit $skew_limit" \
    timeout "$timeout" openroad -threads 1 -exit -no_init -no_splash scripts/clock_targets.tcl > "$log" 2>&1
  status=$?
  echo "session $level $corner: exit $status in $(( $(date +%s) - start )) s, log $log"
  if [ $status -eq 124 ]; then
    failures+=("$level $corner timed out after $timeout s")
  elif [ $status -ne 0 ] || ! grep -q "^clock targets session done: $level $corner" "$log"; then
    failures+=("$level $corner did not finish (exit $status), see $log")
    grep -E '^FAIL|^\[ERROR|^Error' "$log" | head -5 | sed 's/^/    /'
    return 1
  fi
  grep -E '^(parasitics|arrivals|tap|[0-9]+ (register|macro)|slice registers)' "$log" | sed 's/^/    /'
}
for corner in $corners; do
  session zrop_slice "$corner" "$slice_db" "$slice_spef" "${kit[$corner]} $sram_libs" &&
    session zrop_top "$corner" "$top_db" "$top_spef" "${kit[$corner]} $sram_libs $views/zrop_slice_$corner.lib"
done

# Table
echo
printf '%-8s %-14s %-14s %-14s %9s %11s %10s %12s  %s\n' corner "tap spread ps" "insertion ps" "skew ps" \
  "top skew" "slice skew" "top mean" "slice mean" "estimated"
printf '%-8s %-14s %-14s %-14s\n' limit $spread_limit $insertion_limit $skew_limit
for corner in $corners; do
  if [ ! -f "$out/$corner.row" ]; then
    failures+=("no figures for $corner")
    printf '%-8s %s\n' "$corner" "not measured"
    continue
  fi
  IFS=$'\t' read -r name spread spread_result insertion insertion_result skew skew_result \
    top_skew slice_skew top_mean slice_mean estimated < "$out/$corner.row"
  printf '%-8s %-14s %-14s %-14s %9s %11s %10s %12s  %s\n' "$name" "$spread $spread_result" \
    "$insertion $insertion_result" "$skew $skew_result" "$top_skew" "$slice_skew" "$top_mean" "$slice_mean" "$estimated"
  [ "$spread_result" = pass ] || failures+=("$corner tap spread $spread ps over $spread_limit ps")
  [ "$insertion_result" = pass ] || failures+=("$corner insertion $insertion ps over $insertion_limit ps")
  [ "$skew_result" = pass ] || failures+=("$corner skew $skew ps over $skew_limit ps")
done
echo

note=""
if [ -z "$top_spef" ] || [ -z "$slice_spef" ]; then
  note=", parasitics ESTIMATED, not for sign-off"
fi
if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAIL %s\n' "${failures[@]}"
  echo "clock targets: FAIL, ${#failures[@]} failures at $corners$note"
  exit 1
fi
echo "clock targets: PASS, tap spread, insertion and skew within $spread_limit, $insertion_limit and $skew_limit ps at $corners$note"
