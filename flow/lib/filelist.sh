#!/usr/bin/env bash
# Print the synthesis sources of one or more file lists, one absolute path
# each, without repeats. A path is taken from the project root, else from the
# list's own folder. Simulation models under rtl/models are left out, and so
# is any file that defines a module named with -x (a hardened block).
#   filelist.sh [-x MODULE]... LIST...
set -euo pipefail
root=${PROJECT_ROOT:-$(pwd)}
excluded=()
while [ "${1:-}" = "-x" ]; do
  excluded+=("$2")
  shift 2
done
for list in "$@"; do
  if [ ! -f "$list" ]; then
    echo "filelist.sh: $list not found" >&2
    exit 1
  fi
  folder=$(cd "$(dirname "$list")" && pwd)
  sed -e 's://.*$::' -e 's:#.*$::' "$list" | tr -s ' \t' '\n' | while read -r entry; do
    case "$entry" in
      ''|+*|-*) continue ;;
    esac
    if [ -f "$root/$entry" ]; then
      path=$root/$entry
    elif [ -f "$folder/$entry" ]; then
      path=$folder/$entry
    elif [ -f "$entry" ]; then
      path=$entry
    else
      echo "filelist.sh: $entry (from $list) not found" >&2
      exit 1
    fi
    case "$path" in
      */rtl/models/*) continue ;;
    esac
    for module in "${excluded[@]}"; do
      if grep -Eq "^[[:space:]]*module[[:space:]]+$module\\b" "$path"; then
        continue 2
      fi
    done
    realpath "$path"
  done
done | awk '!seen[$0]++'
