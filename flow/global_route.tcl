source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage cts $timing_corners
set block [ord::get_db_block]
set reports $pnr_dir/reports
file mkdir $reports

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks global_route_first

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# GATE
# global_route already stops on overflow, since -allow_congestion is not given. Detailed
# routing takes most of the run, so it starts only from a route that nearly meets timing.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps against a gate of %.1f ps" $setup_slack $hold_slack $route_timing_gate]
if {$setup_slack < $route_timing_gate || $hold_slack < $route_timing_gate} {
  error "global route misses timing by more than [expr {-$route_timing_gate}] ps"
}
