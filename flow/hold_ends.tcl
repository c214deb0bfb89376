source [file join [file dirname [info script]] load.tcl]

set stage $::env(XSA_HOLD_STAGE)
set ::clock_tree_built 1
open_stage $stage $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $pnr_dir/reports
file mkdir $reports

# PARASITICS
# The database keeps the global route, so the estimate is the one that repair saw there.
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  set spef_file $pnr_dir/${design}_$stage.spef
  if {![file exists $spef_file]} { error "no parasitics $spef_file for stage $stage" }
  foreach name $timing_corners {
    read_spef -corner $name $spef_file
  }
}
report_corner_slacks ${stage}_ends

# EVERY END
foreach name $timing_corners {
  report_checks -scenes $name -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end \
    > $reports/${stage}_[string tolower $name]_hold_all_ends.rpt
}
