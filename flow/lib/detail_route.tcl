# Detailed routing stage

source flow/lib/common.tcl

read_db $build_dir/5_1_grt.odb

# Route every net in detail
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $report_dir/5_2_route.drc.rpt \
  -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $report_dir/5_2_route.antenna.rpt
write_stage 5_2_route
