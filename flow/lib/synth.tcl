# Synthesis

yosys -import

set block $::env(BLOCK)
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports
source flow/lib/platform.tcl
source $block_dir/setup.tcl

set flop_vt [lindex $vts 0]
set map_libs [cell_libs SS $synth_vts]

# Read the kit cells and the macros as black boxes
puts "Synthesis of $design: reading"
foreach lib [concat [cell_libs SS $vts] [corner_views $macro_libs SS]] {
  read_liberty -lib $lib
}

# Read the RTL
# SYNTH_PARAMS overrides top-level parameters, for example SWEEP_WIDTH=8.
set params {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach param $::env(SYNTH_PARAMS) {
    lappend params -G $param
  }
}
read_slang --top $design {*}$params {*}$rtl_files
hierarchy -check -top $design

# Map register arrays to flops, one word per RTL element
# Yosys's memory passes would otherwise join the entries of an array into wider
# words (memory_share, opt_mem_widen), and the flops would then be named after
# the widened word: entry_bytes[1][0] would hold a bit of another entry. Mapping
# each array as the RTL declares it names every flop after its element and bit,
# entry_bytes[e][b], as the equivalence checks read the RTL. The design's RAMs
# are macros, so no array here is meant for a memory.
yosys proc
memory_collect
memory_map

# Optimize at word level
# State machines keep their encoding, and memory read ports take no register,
# so that every flop keeps its RTL name.
puts "Synthesis of $design: optimizing"
if {[info exists keep_register_wires]} {
  synth -top $design -flatten -nofsm -nordff -run :coarse
  yosys proc

  # Keep the named registers apart
  # Registers that drive a wire of keep_register_wires are marked, so that
  # equal registers of different instances are not merged into one cell. The
  # mark is lifted once the flops are mapped.
  foreach pattern $keep_register_wires {
    setattr -set keep 1 w:$pattern %ci1:+\[Q\] t:\$*dff* %i
  }
  synth -top $design -flatten -nofsm -nordff -run coarse:fine
} else {
  synth -top $design -flatten -nofsm -nordff -run :fine
}
chformal -remove
delete t:\$print
synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Name each flop after the register it holds
# Equivalence checks match registers by name, so bits are split and every flop
# takes the name of the wire that it drives.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flops
puts "Synthesis of $design: mapping"
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [seq_lib SS $flop_vt] {*}$dont_use_args
if {[info exists keep_register_wires]} {
  setattr -unset keep
}
opt
setundef -zero

# Map logic for delay at the slow corner
set constr $build_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell [vt_cell BUFx2 $flop_vt]"
puts $fh "set_load 3.9"
close $fh
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -D $synth_period_ps -constr $constr \
  -script $synth_abc_script
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell [vt_cell TIEHIx1 $flop_vt] H -locell [vt_cell TIELOx1 $flop_vt] L
insbuf -buf [vt_cell BUFx2 $flop_vt] A Y
opt_clean -purge
check -assert

# Write the netlist and its statistics
set stat_args {}
foreach lib [concat [cell_libs SS $vts] [corner_views $macro_libs SS]] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
puts "Synthesis of $design: wrote $build_dir/1_synth.v"
