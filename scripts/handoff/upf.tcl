# Power intent read into the top's database

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sutlej_crg"}]
set upf_file $::env(UPF_FILE)
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Read the UPF
# OpenROAD's reader knows a subset of UPF, and the first command that it
# does not know stops it.
puts "Reading $upf_file into $build_dir/6_final.odb"
if {[catch {read_upf -file $upf_file} message]} {
  puts "FAIL read_upf: $message"
  exit 1
}

# List what the database took from it
foreach domain [$block getPowerDomains] {
  puts "domain [$domain getName]: [join [$domain getElements] {, }]"
}
foreach isolation [$block getIsolations] {
  puts "isolation [$isolation getName]: applies to [$isolation getAppliesTo], clamp [$isolation getClampValue]"
}
puts [format "read_upf took %d domains and %d isolation strategies, which nothing here compares with the netlist" \
  [llength [$block getPowerDomains]] [llength [$block getIsolations]]]
