# Register arrays before and after Yosys widens them
# Writes two dumps of the $mem_v2 cells of the partition: the RTL's arrays
# (before.txt) and the arrays as the synthesis of release 1.0 left them ahead
# of memory_map (widened.txt). WIDENED_DIR names the folder.

yosys -import

set out_dir $::env(WIDENED_DIR)
file mkdir $out_dir
set block crg_part
source flow/lib/platform.tcl
source flow/$block/setup.tcl

# Read the RTL
proc read_rtl {} {
  global vts macro_libs design rtl_files
  design -reset
  foreach lib [concat [cell_libs SS $vts] [corner_views $macro_libs SS]] {
    read_liberty -lib $lib
  }
  read_slang --top $design {*}$rtl_files
  hierarchy -check -top $design
}

# Collect the arrays as the RTL declares them
read_rtl
yosys proc
flatten
memory_collect
tee -q -o $out_dir/before.txt dump t:\$mem_v2

# Run the word-level steps of release 1.0's synthesis
read_rtl
synth -top $design -flatten -nofsm -nordff -run :fine
tee -q -o $out_dir/widened.txt dump t:\$mem_v2
