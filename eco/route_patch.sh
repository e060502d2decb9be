#!/bin/sh
# Route the ECO's touched nets in rounds
#
# Each round routes the touched nets in a scratch session that holds every
# other net (eco/route.tcl), gives the database their wires
# (eco/apply_wires.py) and checks the touched nets' area in the database
# (eco/check.tcl). Each marker between a touched net and a held net becomes
# a guard at the held net's corner in the next round (eco/def_hold.py), or
# an obstruction at the marker where no corner of the held net meets it. The script fails if markers remain after ECO_ROUNDS
# rounds (default 6). OPENROAD, OPENROAD_PYTHON and BUILD_DIR come from make.
set -e
: "${BUILD_DIR:?}" "${OPENROAD:?}" "${OPENROAD_PYTHON:?}"
rounds=${ECO_ROUNDS:-6}
: > "$BUILD_DIR/eco_guards.txt"
round=1
while :; do
  $OPENROAD -log "$BUILD_DIR/logs/eco_route_$round.log" eco/route.tcl > /dev/null
  grep -h "Number of violations" "$BUILD_DIR/logs/eco_route_$round.log" | tail -1
  $OPENROAD_PYTHON eco/apply_wires.py > "$BUILD_DIR/logs/eco_apply_$round.log" 2>&1 || {
    tail -20 "$BUILD_DIR/logs/eco_apply_$round.log"; exit 1; }
  tail -1 "$BUILD_DIR/logs/eco_apply_$round.log"
  $OPENROAD -log "$BUILD_DIR/logs/eco_check_$round.log" eco/check.tcl > /dev/null
  tail -1 "$BUILD_DIR/logs/eco_check_$round.log" | sed "s/^/round $round: /"
  markers=$(wc -l < "$BUILD_DIR/eco_markers.txt")
  if [ "$markers" -eq 0 ]; then
    echo "ECO routing: clean after $round rounds"
    exit 0
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "ECO routing: $markers markers remain after $round rounds" >&2
    exit 1
  fi
  cat "$BUILD_DIR/eco_markers.txt" >> "$BUILD_DIR/eco_guards.txt"
  round=$((round + 1))
done
