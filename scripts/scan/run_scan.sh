#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

top=build/sutlej_crg/6_final.v
partition=build/crg_part/6_final.v
case_file=
out=build/scan/shift
threads=${SCAN_THREADS:-3}
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--top FILE] [--partition FILE] [--case FILE] [--out DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# Find the tools and inputs
for tool in verilator yosys python3 make; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=
for vt in RVT LVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  for group in AO OA SIMPLE; do
    libs="$libs $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz"
  done
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
done
macros="macros/fakeram7_64x256.v macros/fakeregfile_128x64.v"
for file in "$top" "$partition" $libs $macros scripts/scan/scan_tb.sv ${case_file:+"$case_file"}; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
begin=$(date +%s)
echo "Scan shift of $top with every partition as $partition${case_file:+, edited by $case_file}"

# Prepare the netlists, with the bad case if one is given
python3 -B scripts/scan/prepare.py --top "$top" --partition "$partition" --out "$out" \
  ${case_file:+--case "$case_file"} || fail "could not prepare the netlists"

# Write cell models from the kit's Liberty functions
# The kit ships Verilog for RVT only, and with timing checks that slow the run
# down, so each flavour's typical Liberty view gives the logic instead. Yosys
# skips the clock gates, whose models prepare.py writes.
echo "Writing cell models from $(echo $libs | wc -w) Liberty files"
script=$(for lib in $libs; do echo "read_liberty -ignore_miss_func $lib;"; done)
script="$script opt -purge;"
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" \
  || fail "Yosys could not write the cell models, see $out/cells.log"

# Trace the chains in the netlists
# A broken chain is simulated too, so that the run shows how it fails.
python3 -B scripts/scan/trace_chains.py "$out/top.v" "$out/partition.v" --include "$out/chains.svh" \
  | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
[ -f "$out/chains.svh" ] || fail "the chain trace wrote no lengths"

# Compile
# The netlists' cells are many but simple, so the C++ is built without
# optimization, which compiles several times faster than -O1 while the shift
# still runs in seconds.
echo "Compiling with $(verilator --version)"
compile_start=$(date +%s)
rm -rf "$out/obj"
if ! verilator --binary --timing --hierarchical -j "$threads" --top-module scan_tb --Mdir "$out/obj" \
     --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$out" \
     scripts/scan/scan_tb.sv "$out/top_short.v" "$out/partition_short.v" "$out/cells.v" "$out/clock_gates.v" $macros \
     > "$out/compile.log" 2>&1; then
  grep -E "%Error" "$out/compile.log" | head -n 20
  fail "compilation failed, see $out/compile.log"
fi
compiled=$(date +%s)
echo "Compiled in $((compiled - compile_start)) s"

# Shift
stdbuf -oL "$out/obj/Vscan_tb" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
finished=$(date +%s)
echo "Simulated in $((finished - compiled)) s, $((finished - begin)) s in all"
cat "$out/trace.log" "$out/sim.log" > "$out/scan.log"
[ "$status" = 0 ] || fail "the simulation exited with status $status"
[ "$traced" = 0 ] || fail "the chain trace found problems, see $out/trace.log"
if grep -qx "SCAN FAIL" "$out/sim.log" || ! grep -qx "SCAN PASS" "$out/sim.log"; then
  fail "the shift failed, see $out/sim.log"
fi
echo "SCAN PASS"
