#!/usr/bin/env bash
# Workload activity of the RTL

set -u -o pipefail

out=${1:-build/checks/activity}
jobs=${THREADS:-4}
saif=$out/workload.saif

fail() {
  echo "Activity run: FAIL, $1"
  rm -f "$saif"
  exit 1
}

# Find the tools and sources
# Icarus 13 cannot compile the bench (it has no "inside"), so Verilator runs it.
for tool in verilator make python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
design_files="$(ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv)"
bench_files="tb/crg_ref_model.sv tb/sutlej_crg_tb.sv scripts/ir/activity_dump.sv"
model_files="scripts/ir/activity_cells.v macros/fakeram7_64x256.v macros/fakeregfile_128x64.v"
for file in $model_files $design_files $bench_files; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$saif" "$out/raw.saif"
echo "Activity run: building the workload bench in $out with $(verilator --version)"
begin=$(date +%s)

# Verilate
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --cc --main --exe --prefix Vbench \
     --top-module sutlej_crg_tb -o bench --output-groups "$jobs" --output-split-cfuncs 1000 \
     --Mdir "$out/obj" -Itb $model_files $design_files $bench_files \
     > "$out/verilate.log" 2>&1; then
  tail -n 20 "$out/verilate.log"
  fail "Verilator stopped, see $out/verilate.log"
fi

# Compile
# The run takes seconds, so the model is built without optimization, which
# shortens the compile several times over.
if ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 \
     > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  fail "the model did not compile, see $out/compile.log"
fi
built=$(date +%s)
echo "Activity run: built in $((built - begin)) s"

# Run the workload with the dump over its measurement window
"$out/obj/bench" +verilator+seed+1 +test=workload +activity_dump="$out/raw.saif" > "$out/run.log" 2>&1
status=$?
echo "Activity run: simulated in $(($(date +%s) - built)) s"
grep "^FIGURE\|^ACTIVITY\|^ERROR" "$out/run.log"
if [ $status != 0 ] || ! grep -qx "ACTIVITY 0 errors" "$out/run.log"; then
  fail "the workload run failed (status $status), see $out/run.log"
fi
start_ns=$(sed -n 's/^ACTIVITY dump from \([0-9.]*\) ns$/\1/p' "$out/run.log")
[ -n "$start_ns" ] || fail "$out/run.log gives no start of the dump"

# Cut the dump to the window
python3 scripts/ir/window_saif.py "$out/raw.saif" "$saif.tmp" --start-ns "$start_ns" \
  --scope sutlej_crg_tb/dut --clock clk \
  || fail "could not cut $out/raw.saif to the window"
mv "$saif.tmp" "$saif"
rm -f "$out/raw.saif"
echo "Activity run: wrote $saif"
