# LOADS
set_load 4 [get_ports *]
set_load 10 [get_ports m_axis_*]

# PORT CLOCK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and goes only to the first flop of u_reset_sync.
# Its setup check is replaced by a bound of one functional clock on that wire, so that
# a reset edge reaches the synchronizer within one edge of the latencies given for reset.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
# The two-flop synchronizer takes rst_n at either capture edge, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
