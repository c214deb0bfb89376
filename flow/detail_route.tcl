source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage global_route $timing_corners
set block [ord::get_db_block]
set reports $pnr_dir/reports
file mkdir $reports

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/detail_route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $reports/detail_route_antennas.rpt
global_connect
check_supplies

# The extraction below drops the router's patches, so the database is written first.
save_stage routed

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${design}_routed.spef
foreach name $timing_corners {
  read_spef -corner $name $pnr_dir/${design}_routed.spef
}
report_stage routed
