#!/bin/bash
# Route rounds of the CONTROL register ECO, from the patched database to the spliced layout
#
# Called by eco/eco1.mk with its settings in the environment. The patched database is written
# as DEF (eco/eco1_def.tcl), and each round reads a layout as DEF with every regular net's
# wiring FIXED (eco/hold_def.py), routes the nets of its list with every other net held by its
# FIXED wires (eco/eco1_route.tcl), and has its routed nets spliced into the layout that keeps
# every other net's wires, with ROUTED wiring back (eco/splice_def.py, eco/hold_def.py). The
# first round routes the nets that the patch touched and the nets whose release 1.0 wires lie
# on a new cell (eco/conflict_nets.py) and stops after a few passes; the held nets in and beside
# its violations are released (eco/release_nets.py), and the second round routes them with the
# first round's nets, from the patched layout, to the end. Each later spliced layout is then judged three ways: the
# violations that the round's router left, the nets whose release 1.0 wires lie on a new cell,
# and the markers of the router's own checker on the whole spliced layout with two grids
# (eco/eco1_check_route.tcl). While any is left, a repair round reroutes, from the spliced
# layout, the nets at and beside the violations, the conflicting nets and the nets that the
# markers name. ECO_ROUTE_RESUME=N takes the outputs of round N that are in place and goes on
# from there, as when a later step changed.
set -euo pipefail
: "${ECO_FLOW:?}" "${ECO_LOGS:?}" "${ECO_ROUTE:?}" "${FLOW_PYTHON:?}" "${ECO_START_DEF:?}" "${ECO_LEFS:?}"
rounds=${ECO_ROUTE_ROUNDS:-6}
first_passes=${ECO_FIRST_ROUND_PASSES:-8}
repair_margin=${ECO_REPAIR_MARGIN:-1.0}
conflict_margin=${ECO_CONFLICT_MARGIN:-0.036}
check_margin=${ECO_CHECK_MARGIN:-0.0}
resume=${ECO_ROUTE_RESUME:-0}
reports=$ECO_FLOW/reports
lefs=()
for lef in $ECO_LEFS; do
  lefs+=(--lef "$lef")
done

conflicts_of() {
  # Nets that no round has routed with release 1.0 wires on a new cell, in the layout $1
  "$FLOW_PYTHON" eco/conflict_nets.py "$ECO_START_DEF" "$1" "$reports/eco1_routed_nets.txt" \
    "$reports/eco1_conflict_nets.txt" --margin "$conflict_margin" "${lefs[@]}"
}

route() {
  local round=$1
  shift
  "$FLOW_PYTHON" eco/hold_def.py "$ECO_FLOW/eco1_repair.def" "$ECO_FLOW/eco1_round_in.def" --status FIXED
  env ECO_ROUTE_ROUND="$round" ECO_ROUTE_FROM="$ECO_FLOW/eco1_round_in.def" "$@" $ECO_ROUTE \
    -log "$ECO_LOGS/eco1_route_$round.log" eco/eco1_route.tcl
  rm -f "$ECO_FLOW/eco1_round_in.def"
  sort -u -o "$reports/eco1_routed_nets.txt" "$reports/eco1_round_nets.txt" "$reports/eco1_routed_nets.txt"
  cp "$reports/eco1_route.rpt" "$reports/eco1_route_$round.rpt"
  cp "$reports/eco1_drc.rpt" "$reports/eco1_drc_$round.rpt"
  "$FLOW_PYTHON" eco/splice_def.py "$ECO_FLOW/eco1_held.def" "$ECO_FLOW/eco1_routed.def" \
    "$reports/eco1_round_nets.txt" "$ECO_FLOW/eco1_spliced_fixed.def"
  "$FLOW_PYTHON" eco/hold_def.py "$ECO_FLOW/eco1_spliced_fixed.def" "$ECO_FLOW/eco1_spliced.def" --status ROUTED
  rm -f "$ECO_FLOW/eco1_spliced_fixed.def"
}

violations() {
  sed -n 's/^routing_violations \([0-9]*\)$/\1/p' "$reports/eco1_route.rpt"
}

if [ "$resume" -eq 0 ]; then
  rm -f "$reports"/eco1_repair_nets.txt "$reports"/eco1_released_nets.txt "$reports"/eco1_route.rpt "$reports"/eco1_routed_nets.txt \
    "$reports"/eco1_drc_*.rpt "$reports"/eco1_route_*.rpt "$reports"/eco1_conflict_nets*.txt "$reports"/eco1_check*.rpt \
    "$ECO_FLOW"/eco1_spliced.def "$ECO_FLOW"/eco1_repair.def
  env $ECO_ROUTE -log "$ECO_LOGS/eco1_def.log" eco/eco1_def.tcl
  mv "$ECO_FLOW/eco1_patched.def" "$ECO_FLOW/eco1_repair.def"
  cp "$reports/eco1_touched_nets.txt" "$reports/eco1_routed_nets.txt"
  conflicts_of "$ECO_FLOW/eco1_repair.def"
  cp "$reports/eco1_conflict_nets.txt" "$reports/eco1_conflict_nets_0.txt"
  sort -u "$reports/eco1_touched_nets.txt" "$reports/eco1_conflict_nets.txt" > "$reports/eco1_first_nets.txt"
  cp "$reports/eco1_first_nets.txt" "$reports/eco1_repair_nets.txt"
  round=1
  route $round ECO_ROUTE_ITERATIONS="$first_passes"
else
  round=$resume
  for file in "$reports/eco1_route_$round.rpt" "$reports/eco1_routed_nets.txt" "$reports/eco1_round_nets.txt" \
    "$ECO_FLOW/eco1_spliced.def"; do
    [ -s "$file" ] || { echo "route_rounds: cannot resume after round $round: $file is missing"; exit 1; }
  done
  cmp -s "$reports/eco1_route_$round.rpt" "$reports/eco1_route.rpt" || {
    echo "route_rounds: the last route report is not round $round's"; exit 1; }
  echo "route_rounds: resuming after round $round"
fi

while true; do
  count=$(violations)
  [ -n "$count" ] || { echo "route_rounds: no violation count in $reports/eco1_route.rpt"; exit 1; }
  if [ "$round" -eq 1 ] && [ "$count" -gt 0 ]; then
    # The first round stopped early: the held nets in and beside its violations are released,
    # and the second round routes them with the first round's nets, from the patched layout
    echo "route_rounds: round 1 left $count violations after $first_passes passes"
    "$FLOW_PYTHON" eco/release_nets.py "$reports/eco1_drc.rpt" "$ECO_FLOW/eco1_held.def" \
      "$reports/eco1_round_nets.txt" "$reports/eco1_released_nets.txt"
    sort -u "$reports/eco1_first_nets.txt" "$reports/eco1_released_nets.txt" > "$reports/eco1_repair_nets.txt"
    round=2
    route $round
    continue
  fi
  conflicts_of "$ECO_FLOW/eco1_spliced.def"
  cp "$reports/eco1_conflict_nets.txt" "$reports/eco1_conflict_nets_$round.txt"
  conflicts=$(grep -c . "$reports/eco1_conflict_nets.txt" || true)
  env ECO_CHECK_LAYOUT="$ECO_FLOW/eco1_spliced.def" $ECO_ROUTE -log "$ECO_LOGS/eco1_check_$round.log" \
    eco/eco1_check_route.tcl
  cp "$reports/eco1_check.rpt" "$reports/eco1_check_round_$round.rpt"
  cp "$reports/eco1_check_count.rpt" "$reports/eco1_check_count_$round.rpt"
  markers=$(sed -n 's/^markers \([0-9]*\)$/\1/p' "$reports/eco1_check_count.rpt")
  [ -n "$markers" ] || { echo "route_rounds: no marker count in $reports/eco1_check_count.rpt"; exit 1; }
  echo "route_rounds: round $round left $count violations, $conflicts nets on new cells and $markers checker markers"
  if [ "$count" -eq 0 ] && [ "$conflicts" -eq 0 ] && [ "$markers" -eq 0 ]; then
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "flow: violations left after $round route rounds"
    exit 1
  fi
  mv "$ECO_FLOW/eco1_spliced.def" "$ECO_FLOW/eco1_repair.def"
  : > "$reports/eco1_repair_nets.txt"
  if [ "$count" -gt 0 ] || [ "$conflicts" -gt 0 ]; then
    "$FLOW_PYTHON" eco/release_nets.py --repair --margin "$repair_margin" --also "$reports/eco1_conflict_nets.txt" \
      "$reports/eco1_drc.rpt" "$ECO_FLOW/eco1_repair.def" none "$reports/eco1_repair_nets.txt"
  fi
  if [ "$markers" -gt 0 ]; then
    "$FLOW_PYTHON" eco/release_nets.py --repair --margin "$check_margin" \
      "$reports/eco1_check.rpt" "$ECO_FLOW/eco1_repair.def" none "$reports/eco1_check_nets.txt"
    sort -u -o "$reports/eco1_repair_nets.txt" "$reports/eco1_repair_nets.txt" "$reports/eco1_check_nets.txt"
  fi
  round=$((round + 1))
  route $round
done
echo "route_rounds: clean after $round rounds, $(grep -c . "$reports/eco1_routed_nets.txt") nets routed in all"
