# sutlej_crg view constraints

# Define the clocks
# The clock ports have no driving cell, because write_timing_model would add
# that cell's delay to every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

# Pass the clock through the partitions' gates
# OpenSTA stops the rising edge at a clock gate whose enable is tied high,
# which would leave u_part0 and u_part1 out of the view.
source flow/sutlej_crg/gated_clocks.sdc
