#!/usr/bin/env bash
# One own check with its exit status, on release 1.0's views or, with the level
# xcopy_engine_eco1, on the ECO's
set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:?usage: own_check.sh CHECK [xcopy_engine|xcopy_engine_eco1]}
level=${2:-xcopy_engine}
case $level in
  xcopy_engine) target=own-check-$name; own=build/own ;;
  xcopy_engine_eco1) target=eco1-own-check-$name; own=build/eco1/own ;;
  *) echo "own_check: unknown level $level"; exit 1 ;;
esac
status_file=$own/status/$name
log=$own/logs/$name.log

# Run the check through its make target
rm -f "$status_file" "$log"
echo "own_check: make $target"
if ! make --no-print-directory "$target"; then
  echo "own_check: make $target failed"
  exit 1
fi

# Print its log, then pass only on exit 0 with a PASS verdict line
if [ ! -s "$status_file" ] || [ ! -s "$log" ]; then
  echo "own_check: $name left no exit status or no log"
  exit 1
fi
cat "$log"
status=$(cat "$status_file")
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
echo "own_check: $name exited with $status, verdict ${verdict%% *}"
[ "$status" = 0 ] && [ "${verdict%% *}" = PASS ]
