# CLOCK
# FUNC_PERIOD is the grade's period in ps (1111 at 900 MHz, 1000 at 1 GHz).
set func_period $::env(FUNC_PERIOD)
create_clock -name clk -period $func_period [get_ports clk]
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

# DRIVERS
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  source constraints/xsa_drivers.sdc
}

# PORTS
source constraints/xsa_ports.sdc

# HOLD ALLOWANCE
# The chip times the data inputs from ideal launch registers at the block's mean clock and
# with no driver (the hand-off SDCs), where their hold at FF reads up to 8 ps below the
# block's own. The layout repairs their hold this much beyond the specification's bound.
set hold_allowance 10

# INGRESS
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 445 $ingress_inputs
set_input_delay {*}$outside -min -$hold_allowance $ingress_inputs
set_output_delay {*}$outside -max 445 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EGRESS
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 555 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 555 [get_ports m_axis_tready]
set_input_delay {*}$outside -min -$hold_allowance [get_ports m_axis_tready]

# SCAN
# scan_en is left free here, so that layout repairs hold on the shift paths too. It is
# given a whole functional cycle from the pin, which also gets it a buffer tree.
set_input_delay {*}$outside 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 0 $scan_inputs
set_input_delay {*}$outside -min -$hold_allowance $scan_inputs
set_output_delay {*}$outside 0 $scan_outputs
# The chains carry tester data only at the 10 ns shift clock, so setup through the
# scan pins is left to the shift mode and their hold is repaired here.
set_false_path -setup -from $scan_inputs
# As above, for the chain ends.
set_false_path -setup -to $scan_outputs
