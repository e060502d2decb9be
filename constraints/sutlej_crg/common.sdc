# sutlej_crg clocks, ports and crossings

# Define the clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tap_tck -period $tap_tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the cell buffer macros by 10%, because their only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Take the reference registers from port_reference_pins where it is set
# Flat timing across the partitions names the registers that the top's own run
# chose, because flat the mean would take in the partitions' registers. The
# top's own run never sets the variable.
if {[info exists ::port_reference_pins]} {
  set clk_arrival [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
  set reg_clk_arrival [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference_pins reg_clk]]]
  set tck_arrival [list -clock tap_tck -reference_pin [get_pins [dict get $::port_reference_pins tap_tck]]]
} else {
  set clk_arrival [at_mean_arrival clk]
  set reg_clk_arrival [at_mean_arrival reg_clk]
  set tck_arrival [at_mean_arrival tap_tck]
}
set clk_half [expr {ceil($clk_period / 2.0)}]
set reg_clk_half [expr {ceil($reg_clk_period / 2.0)}]
set tck_half [expr {ceil($tap_tck_period / 2.0)}]

# Ingress queue manager
set iqm_inputs [get_ports {iqm_enq0_valid iqm_enq0_data* iqm_enq1_valid iqm_enq1_data* iqm_gnt0_ready iqm_gnt1_ready}]
set iqm_outputs [get_ports {iqm_enq0_ready iqm_enq1_ready iqm_gnt0_valid iqm_gnt0_data* iqm_gnt1_valid iqm_gnt1_data*}]
set_input_delay {*}$clk_arrival -max $iqm_delay $iqm_inputs
set_input_delay {*}$clk_arrival -min 0 $iqm_inputs
set_output_delay {*}$clk_arrival -max $iqm_delay $iqm_outputs
set_output_delay {*}$clk_arrival -min 0 $iqm_outputs

# Fabric
set fab_inputs [get_ports {fab_req_credit fab_gnt_valid fab_gnt_data*}]
set fab_outputs [get_ports {fab_req_valid fab_req_data* fab_gnt_credit}]
set_input_delay {*}$clk_arrival -max $fab_delay $fab_inputs
set_input_delay {*}$clk_arrival -min 0 $fab_inputs
set_output_delay {*}$clk_arrival -max $fab_delay $fab_outputs
set_output_delay {*}$clk_arrival -min 0 $fab_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_arrival -max $reg_delay $reg_inputs
set_input_delay {*}$reg_clk_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_clk_arrival -max $reg_delay $reg_outputs
set_output_delay {*}$reg_clk_arrival -min 0 $reg_outputs

# Test access port
set_input_delay {*}$tck_arrival -max $tck_half [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_arrival -min 0 [get_ports {tap_tms tap_tdi}]

# Time TDO against the falling edge, on which it is launched, so that the
# outside keeps the half period up to the next rising edge.
set_output_delay {*}$tck_arrival -clock_fall -max $tck_half [get_ports tap_tdo]
set_output_delay {*}$tck_arrival -clock_fall -min 0 [get_ports tap_tdo]

# Scan, with chain 17 on reg_clk and the rest on clk
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$clk_arrival -max $clk_half $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max $clk_half $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$reg_clk_arrival -max $reg_clk_half [get_ports {scan_in[17]}]
set_input_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_clk_arrival -max $reg_clk_half [get_ports {scan_out[17]}]
set_output_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_out[17]}]

# Power controller request
set_output_delay {*}$clk_arrival -max $clk_half [get_ports pwr_sw_req]
set_output_delay {*}$clk_arrival -min 0 [get_ports pwr_sw_req]

# Asynchronous inputs
# Each of these is taken by a two-flop synchronizer (the TAP flops take
# tap_trst_n at their reset pins). Bound the wire to one clk period, so that
# the first stage keeps nearly a full cycle to settle, and drop the hold check,
# which has no edge to refer to.
set async_inputs [get_ports {rst_n reg_rst_n tap_trst_n pwr_sw_ack}]
set_input_delay -clock clk 0 [get_ports {rst_n tap_trst_n pwr_sw_ack}]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $crossing_delay -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Register port request and held command into clk
# request passes u_reg_req_sync, and the command registers hold still from a
# cycle before request rises until the acknowledge returns. Bound the paths
# to one clk period so that the command has settled when the synchronized
# request is seen, and drop the hold check between the unrelated clocks.
set reg_port_sources [get_cells {u_reg_port.request* u_reg_port.command_*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $reg_port_sources -to [get_clocks clk]
set_false_path -hold -from $reg_port_sources -to [get_clocks clk]

# Register port acknowledge and read data into reg_clk
# acknowledge passes u_reg_ack_sync, and read_data holds still while
# acknowledge is 1. Bound and drop hold as above.
set reg_ctrl_sources [get_cells {u_reg_ctrl.acknowledge* u_reg_ctrl.read_data*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $reg_ctrl_sources -to [get_clocks reg_clk]
set_false_path -hold -from $reg_ctrl_sources -to [get_clocks reg_clk]

# TAP BIST control into clk
# The run bit passes u_bist_run_sync, and the select bits change only at
# Update-DR together with run, so they are steady when the synchronized run is
# taken. Bound and drop hold as above.
set bist_ctrl_sources [get_cells {u_tap.u_bist_ctrl.*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $bist_ctrl_sources -to [get_clocks clk]
set_false_path -hold -from $bist_ctrl_sources -to [get_clocks clk]

# BIST status into the TAP
# done and running pass the TAP's own synchronizers, and the fail bits are
# steady once done has risen. Bound and drop hold as above.
set bist_status_sources [get_cells {u_bist.done* u_bist.running* u_bist.fail*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $bist_status_sources -to [get_clocks tap_tck]
set_false_path -hold -from $bist_status_sources -to [get_clocks tap_tck]
