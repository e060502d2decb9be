# List the RTL's register bits by the names that the netlist's flops should carry
# Reads the RTL as synthesis does (flow/lib/synth.tcl): register arrays are
# mapped one word per element, each flop bit is named after the RTL variable
# that it drives in its own module, the hierarchy is flattened with '.' and every
# bus is split into bits, so that a register bit reads u_unit.reg[i] or, for an
# array, u_unit.array[e][b]. Nothing is optimized, so registers that synthesis
# merges or holds constant stay in the list.
# REGISTERS_BLOCK names the level, REGISTERS_OUT the file written.

yosys -import

set block $::env(REGISTERS_BLOCK)
set out $::env(REGISTERS_OUT)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

foreach lib [concat [cell_libs SS $vts] [corner_views $macro_libs SS]] {
  read_liberty -lib $lib
}
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design
yosys proc
memory_collect
memory_map
simplemap t:\$*dff* t:\$*dlatch*
splitnets
yosys rename -wire t:\$_*DFF* t:\$_*DLATCH*
flatten
# Kit flops that the RTL instantiates by name (the TAP's flops) count too
select -write $out.tmp t:\$_*DFF* t:\$_*DLATCH* t:DFF* t:SDF* t:ASYNC_DFF* t:DHL* t:DLL* %u %u %u %u %u %u
file rename -force $out.tmp $out
