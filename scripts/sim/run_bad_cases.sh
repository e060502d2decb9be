#!/usr/bin/env bash
# Bad cases of the Icarus checks

set -u -o pipefail

check=${1:-}
shift || true
netlists=()
out_dir=build/checks
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--partition) netlists+=("$1" "$2"); shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "usage: $0 fourstate|clamp|bist [--netlist FILE] [--partition FILE] [--out DIR]"; exit 2 ;;
  esac
done
cases=$(ls tests/cases/${check}_bad_*.edit 2> /dev/null)
if [ -z "$cases" ]; then
  echo "No bad case for the $check check in tests/cases"
  exit 1
fi

for case_file in $cases; do
  echo "Running $case_file, expecting a failure"
  out=$out_dir/$(basename "$case_file" .edit)
  rm -f "$out/sim.log"
  if scripts/sim/run_check.sh "$check" "${netlists[@]}" --case "$case_file" --out "$out"; then
    echo "$case_file: the check passed a bad case"
    exit 1
  fi

  # Require the failure that the case names
  # A crash or a missing file also fails the check, so each case says what
  # the log must show.
  expected=0
  while read -r word text; do
    [ "$word" = expect ] || continue
    expected=$((expected + 1))
    if ! grep -qF -- "$text" "$out/sim.log" 2> /dev/null; then
      echo "$case_file: the check failed, but its log has no '$text'"
      exit 1
    fi
    echo "$case_file: the log shows '$text'"
  done < "$case_file"
  if [ $expected = 0 ]; then
    echo "$case_file: no expect line"
    exit 1
  fi
done
echo "Every bad $check case failed the check"
