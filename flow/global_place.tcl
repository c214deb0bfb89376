source [file join [file dirname [info script]] load.tcl]

open_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_stage global_place
report_utilization global_place
