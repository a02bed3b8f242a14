#!/usr/bin/env bash
# One own check with its exit status
set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:?usage: own_check.sh CHECK}
status_file=build/own/status/$name
log=build/own/logs/$name.log

# Run the check through its make target
rm -f "$status_file" "$log"
echo "own_check: make own-check-$name"
if ! make --no-print-directory "own-check-$name"; then
  echo "own_check: make own-check-$name failed"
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
