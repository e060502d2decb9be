#!/usr/bin/env bash
# Icarus four-state, clamp and BIST checks

set -u -o pipefail

check=${1:-}
shift || true
case $check in
  fourstate) verdict=FOURSTATE ;;
  clamp) verdict=CLAMP ;;
  bist) verdict=BIST ;;
  *) echo "usage: $0 fourstate|clamp|bist [--netlist FILE [--partition FILE] | --rtl] [--case FILE] [--out DIR]"; exit 2 ;;
esac

netlist=build/sutlej_crg/1_synth.v
partition=
rtl=0
case_file=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --rtl) rtl=1; shift ;;
    --case) case_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "$1"
  echo "$verdict FAIL"
  exit 1
}

# Name the run's folder
run=$check
if [ $rtl = 1 ]; then
  run=${check}_rtl
fi
if [ -n "$case_file" ]; then
  run=${run}_$(basename "$case_file" .edit)
fi
out=${out:-build/checks/$run}

# Find the tools and sources
# The kit ships Verilog models of its RVT cells only, read where they lie.
for tool in iverilog vvp python3 stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files="$kit_dir/asap7sc7p5t_AO_RVT_TT_201020.v $kit_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit_dir/asap7sc7p5t_OA_RVT_TT_201020.v $kit_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench_files="scripts/sim/${check}_tb.sv scripts/sim/sim_cells.v"
if [ -n "$partition" ]; then
  part_files=macros/fakeregfile_128x64.v
else
  part_files="$(ls rtl/part/*.sv) rtl/common/crg_regfile_wrap.sv macros/fakeregfile_128x64.v"
fi
if [ $rtl = 1 ]; then
  [ $check = fourstate ] || fail "the $check check works through the netlists' wrappers, so it runs on netlists only"
  [ -z "$case_file" ] || fail "bad cases edit a netlist"
  [ -z "$partition" ] || fail "--rtl takes no partition netlist"
  top_files="$(ls rtl/common/*.sv | grep -v crg_regfile_wrap) $(ls rtl/top/*.sv) macros/fakeram7_64x256.v"
  design="the RTL"
else
  top_files="$out/netlist.v macros/fakeram7_64x256.v"
  design=$netlist
  if [ -n "$partition" ]; then
    design="$netlist with every partition as $partition"
  elif [ $check = bist ]; then
    fail "the BIST check gives the bank macros their faults through the partition netlist's wrappers, so it needs --partition"
  else
    design="$netlist with the partitions as RTL"
  fi
fi
for file in $kit_files $part_files $bench_files scripts/sim/sim_env.svh macros/fakeram7_64x256.v \
            ${case_file:+"$case_file"} $( [ $rtl = 1 ] || echo "$netlist" ) ${partition:+"$partition"}; do
  [ -f "$file" ] || fail "missing $file"
done

# Turn a BIST case into plusargs, since its faults sit in the macro wrappers
plusargs=
edit_case=$case_file
if [ $check = bist ] && [ -n "$case_file" ]; then
  while read -r word path row index value rest; do
    case $word in
      ''|'#'*|expect) ;;
      stuck_regfile|stuck_ram)
        [ -n "$value" ] && [ -z "$rest" ] || fail "$case_file: cannot read '$word $path $row $index $value $rest'"
        plusargs="$plusargs +$word=$path:$row:$index:$value" ;;
      *) fail "$case_file: cannot read '$word'" ;;
    esac
  done < "$case_file"
  [ -n "$plusargs" ] || fail "$case_file holds no fault"
  edit_case=
fi
mkdir -p "$out"
echo "Running the $check check on $design in $out"
begin=$(date +%s)

# Map the netlists onto the kit's models, with the bad case if one is given
if [ $rtl = 0 ]; then
  python3 -B scripts/sim/prepare_netlist.py "$netlist" "$out/netlist.v" ${partition:+--partition "$partition"} \
    ${edit_case:+--case "$edit_case"} || fail "could not prepare $design"
fi

# Take the ID that the RTL gives
# A netlist of another revision, such as the ECO top's, reads the ID of its
# own sources, which this folder's rtl/ holds.
block_id=$(sed -n "s/^ *localparam logic \[31:0\] BLOCK_ID = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/top/crg_reg_ctrl.sv)
[ -n "$block_id" ] || fail "no BLOCK_ID in rtl/top/crg_reg_ctrl.sv"
echo "Expecting ID 0x$block_id from rtl/top/crg_reg_ctrl.sv"

# Compile
# Icarus warns about the kit's edge-sensitive ifnone paths and about constant
# selects in always_comb, neither of which matters without delays.
echo "Compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/sim.vvp" -s ${check}_tb -s crg_watch -I scripts/sim \
     -DCRG_BLOCK_ID="32'h$block_id" \
     $bench_files $kit_files $part_files $top_files > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -n 20
  fail "compilation failed, see $out/compile.log"
fi
compiled=$(date +%s)
echo "Compiled in $((compiled - begin)) s"

# Simulate
# stdbuf keeps the progress lines flowing through the pipe.
[ -z "$plusargs" ] || echo "Plusargs:$plusargs"
stdbuf -oL vvp -n "$out/sim.vvp" $plusargs 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
finished=$(date +%s)
echo "Simulated in $((finished - compiled)) s"
if [ "$status" != 0 ]; then
  fail "vvp exited with status $status"
fi
if grep -qx "$verdict FAIL" "$out/sim.log" || ! grep -qx "$verdict PASS" "$out/sim.log"; then
  fail "the $check check failed on $design, see $out/sim.log"
fi
echo "$verdict PASS"
