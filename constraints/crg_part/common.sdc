# crg_part clock and ports

# Define the clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the bank macros by 10%, because their only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set edge_delay [expr {ceil($edge_share * $clk_period)}]
set clk_half [expr {ceil($clk_period / 2.0)}]

# Lanes, register access, settings, status and BIST
# Both sides of the partition edge are registered, and the top's edge
# registers sit next to the pins, so the partition keeps the smaller share.
set edge_inputs [get_ports {enq0_valid enq0_data* enq1_valid enq1_data* gin0_valid gin0_data* gin1_valid gin1_data* inc_credit csr_req csr_wr csr_addr* csr_wdata* cfg_size_thresh* cfg_age_thresh* cfg_drain mbist_run mbist_sel*}]
set edge_outputs [get_ports {enq0_credit enq1_credit gin0_credit gin1_credit inc_valid inc_data* csr_ack csr_rdata* stat_ready stat_idle mbist_done mbist_fail*}]
set_input_delay {*}$clk_arrival -max $edge_delay $edge_inputs
set_input_delay {*}$clk_arrival -min 0 $edge_inputs
set_output_delay {*}$clk_arrival -max $edge_delay $edge_outputs
set_output_delay {*}$clk_arrival -min 0 $edge_outputs

# Reset from the power sequencer
set_input_delay {*}$clk_arrival -max $clk_half [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$clk_arrival -max $clk_half [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$clk_arrival -max $clk_half [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]
