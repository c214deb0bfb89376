# CLOCK
# The reset bound in the port constraints is one functional clock, so this mode reads the
# grade's FUNC_PERIOD too.
set func_period $::env(FUNC_PERIOD)
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one Liberty view for every corner, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Scan shift holds scan_en high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS
# The drivers name the slow library, so the block's Liberty views are written with SDC_NO_DRIVERS set.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  source constraints/xsa_drivers.sdc
}

# PORTS
source constraints/xsa_ports.sdc

# STREAMS
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside 0 $stream_inputs
set_output_delay {*}$outside 0 $stream_outputs
# While the chains shift, the stream ports carry nothing that is captured, and the
# specification gives them no budget in this mode. One shift cycle bounds their paths.
set_max_delay $shift_period -from $stream_inputs
# As above, for the stream outputs.
set_max_delay $shift_period -to $stream_outputs

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0 $scan_inputs
set_output_delay {*}$outside 0 $scan_outputs
# The tester shifts at 100 MHz and takes 2 ns of each cycle on either side, for which the
# specification gives no port budget. The scan pins are bounded at the remaining 8 ns.
set_max_delay [expr {$shift_period - 2000}] -from $scan_inputs
# As above, for the chain ends.
set_max_delay [expr {$shift_period - 2000}] -to $scan_outputs
