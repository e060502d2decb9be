# crg_part view constraints

# Define the core clock
# The clock port has no driving cell, because write_timing_model would add
# that cell's delay to every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]
