#!/usr/bin/env bash
# Bad cases of the IR and utilization checks

set -u -o pipefail

check=${1:-}
cases=$(ls tests/cases/${check}_bad_*.tcl 2> /dev/null)
if [ -z "$cases" ]; then
  echo "No bad case for the $check check in tests/cases"
  exit 1
fi
out=${CASES_OUT:-build/checks/${check}_bad}
mkdir -p "$out"

# Run the IR check once on the design, for the partition's results
# The bad cases change only the top's sources, loads and activity, so they
# reuse the partition's solution instead of solving it again for each case.
if [ "$check" = ir ]; then
  echo "Running the IR check on the design, for the partition's results"
  IR_OUT=$out/design scripts/ir/check_ir.sh > "$out/design.log" 2>&1
  if [ ! -f "$out/design/partition_ir.tsv" ]; then
    tail -n 5 "$out/design.log"
    echo "The IR check did not solve the partition, see $out/design.log"
    exit 1
  fi
fi

for case_file in $cases; do
  name=$(basename "$case_file" .tcl)
  log=$out/$name.log
  echo "Running $case_file, expecting a failure"
  if [ "$check" = ir ]; then
    IR_OUT=$out/$name IR_CASE=$case_file IR_PARTITION_FROM=$out/design scripts/ir/check_ir.sh > "$log" 2>&1
  else
    block=$(sed -n 's/^set case_block \([a-z_]*\).*/\1/p' "$case_file")
    BLOCK=$block UTILIZATION_CASE=$case_file openroad -exit -no_init -threads 1 \
      scripts/ir/check_utilization.tcl > "$log" 2>&1
  fi
  status=$?
  if [ $status = 0 ]; then
    echo "$case_file: the check passed a bad design, see $log"
    exit 1
  fi

  # Require the failure that the case names
  # A crash or a missing file also fails the check, so each case names the
  # verdicts that must fail.
  expected=$(sed -n 's/^set expected_failures {\(.*\)}.*/\1/p' "$case_file")
  if [ -z "$expected" ]; then
    echo "$case_file: no expected_failures"
    exit 1
  fi
  for verdict in $expected; do
    if ! grep -q "^FAIL $verdict:" "$log"; then
      tail -n 5 "$log"
      echo "$case_file: the check failed, but not on $verdict, see $log"
      exit 1
    fi
    echo "$case_file: failed on $verdict as it should"
  done
done
echo "Every bad $check case failed the check"
