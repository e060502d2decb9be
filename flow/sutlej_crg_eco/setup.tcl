# sutlej_crg revision 2 settings

source flow/sutlej_crg/setup.tcl

# Read the patched copy of the sources
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "build/eco/src"}]
set rtl_files [lmap file $rtl_files {string cat $eco_source/ $file}]
set stage_inputs(1_synth) [list flow/sutlej_crg/setup.tcl]
