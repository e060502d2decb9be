#!/usr/bin/env bash
# Bad cases of the Icarus checks

set -u -o pipefail

check=${1:-}
netlist=${2:-build/sutlej_crg/1_synth.v}
cases=$(ls tests/cases/${check}_bad_*.edit 2> /dev/null)
if [ -z "$cases" ]; then
  echo "No bad case for the $check check in tests/cases"
  exit 1
fi

for case_file in $cases; do
  echo "Running $case_file, expecting a failure"
  out=build/checks/$(basename "$case_file" .edit)
  if scripts/sim/run_check.sh "$check" --netlist "$netlist" --case "$case_file" --out "$out"; then
    echo "$case_file: the check passed a bad netlist"
    exit 1
  fi

  # Require the failure that the case names
  # A crash or a missing file also fails the check, so each case says what
  # the log must show.
  expected=0
  while read -r word text; do
    [ "$word" = expect ] || continue
    expected=$((expected + 1))
    if ! grep -qF -- "$text" "$out/sim.log"; then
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
