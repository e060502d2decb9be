#!/usr/bin/env bash
# Static IR drop of both levels

set -u -o pipefail

out=${IR_OUT:-build/checks/ir}
bumps=${IR_BUMPS:-signoff/sutlej_crg.bumps.toml}
activity=${IR_ACTIVITY:-build/checks/activity/workload.saif}
threads=${THREADS:-2}
mkdir -p "$out"

# Take each level's final database, or its placement until it is routed
pick_database() {
  local dir=$1
  for stage in 6_final 3_place; do
    if [ -f "$dir/$stage.odb" ]; then
      echo "$dir/$stage.odb"
      return 0
    fi
  done
  return 1
}
top_db=${IR_TOP_DB:-$(pick_database build/sutlej_crg)} || { echo "IR check: FAIL, build/sutlej_crg has no 6_final.odb or 3_place.odb"; exit 1; }
part_db=${IR_PART_DB:-$(pick_database build/crg_part)} || { echo "IR check: FAIL, build/crg_part has no 6_final.odb or 3_place.odb"; exit 1; }
for input in "$top_db" "$part_db" "$bumps"; do
  if [ ! -f "$input" ]; then
    echo "IR check: FAIL, $input does not exist"
    exit 1
  fi
done
echo "IR check: top $top_db, partition $part_db, bumps $bumps"

# Take the load from the workload's activity
# A bad case may name another activity file in the top's session, which
# checks the file again.
if [ ! -s "$activity" ]; then
  echo "FAIL ACTIVITY: $activity is missing or empty, make it with 'make activity'"
  exit 1
fi
echo "IR check: activity $activity"

# Run one OpenROAD session and stop on its failure
run_session() {
  local name=$1 script=$2
  shift 2
  echo "IR check: running $name"
  if ! env "$@" IR_OUT="$out" IR_TOP_DB="$top_db" IR_PART_DB="$part_db" IR_BUMPS="$bumps" \
      IR_ACTIVITY="$activity" THREADS="$threads" \
      openroad -exit -no_init -threads "$threads" "$script" > "$out/$name.log" 2>&1 \
      || grep -q "^\[ERROR\|^Error" "$out/$name.log"; then
    tail -n 5 "$out/$name.log"
    echo "IR check: FAIL, $name did not finish, see $out/$name.log"
    exit 1
  fi
  grep "^IR check" "$out/$name.log"
}

# Drop inside the partition needs the top's landings, and the top needs the
# partition's power, so the sessions run in this order.
rm -f "$out"/*.tsv "$out"/*.csv "$out"/*.png
run_session landings scripts/ir/landings.tcl
if [ -n "${IR_PARTITION_FROM:-}" ]; then
  echo "IR check: taking the partition's results from $IR_PARTITION_FROM"
  cp "$IR_PARTITION_FROM"/partition_* "$out"/
else
  run_session partition scripts/ir/partition_ir.tcl BUILD_DIR="$out/crg_part"
fi
run_session top scripts/ir/top_ir.tcl BUILD_DIR="$out/sutlej_crg" IR_CASE="${IR_CASE:-}"
python3 scripts/ir/sum_ir.py "$out" --maps "$out"
