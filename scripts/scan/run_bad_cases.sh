#!/usr/bin/env bash
# Bad cases of the scan shift simulation

set -u -o pipefail

top=${1:-build/sutlej_crg/6_final.v}
partition=${2:-build/crg_part/6_final.v}
cases=$(ls tests/cases/scan_bad_*.edit 2> /dev/null)
if [ -z "$cases" ]; then
  echo "No bad case for the scan shift in tests/cases"
  exit 1
fi

for case_file in $cases; do
  echo "Running $case_file, expecting a failure"
  out=build/scan/$(basename "$case_file" .edit)
  rm -f "$out/scan.log"
  if scripts/scan/run_scan.sh --top "$top" --partition "$partition" --case "$case_file" --out "$out"; then
    echo "$case_file: the shift passed a bad netlist"
    exit 1
  fi

  # Require the lines that the case names
  # A crash or a missing file also fails the shift, so each case says what
  # its log must show.
  expected=0
  while read -r word text; do
    [ "$word" = expect ] || continue
    expected=$((expected + 1))
    if ! grep -qF -- "$text" "$out/scan.log" 2> /dev/null; then
      echo "$case_file: the shift failed, but its log has no '$text'"
      exit 1
    fi
    echo "$case_file: the log shows '$text'"
  done < "$case_file"
  if [ $expected = 0 ]; then
    echo "$case_file: no expect line"
    exit 1
  fi
done
echo "Every bad scan case failed the shift"
