#!/usr/bin/env bash
# Copy of a zrop_top netlist with u_slice2 renamed to u_slice9, so that no SPEF fits it
#   flat_bad.sh GOOD_NETLIST BAD_NETLIST
set -euo pipefail
good=$1 bad=$2

if [ ! -f "$good" ]; then
  echo "flat_bad.sh: $good not found" >&2
  exit 1
fi
mkdir -p "$(dirname "$bad")"
sed -E 's/^(\s*zrop_slice\s+)\\?u_slice2(\s)/\1u_slice9\2/' "$good" > "$bad"

# Exactly one instance must have moved, or the case tests nothing.
renamed=$(grep -c -E '^\s*zrop_slice\s+u_slice9\s' "$bad" || true)
left=$(grep -c -E '^\s*zrop_slice\s+\\?u_slice2\s' "$bad" || true)
if [ "$renamed" -ne 1 ] || [ "$left" -ne 0 ]; then
  echo "flat_bad.sh: expected one zrop_slice u_slice2 in $good, renamed $renamed, left $left" >&2
  exit 1
fi
echo "flat_bad.sh: $bad written, u_slice2 renamed to u_slice9"
