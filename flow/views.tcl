source [file join [file dirname [info script]] load.tcl]

# The drivers name the slow library and would enter every arc of the model, so the
# views are written from the constraints without them.
set ::env(SDC_NO_DRIVERS) 1
set sdc_file $views_sdc
set corner $::env(XSA_VIEW_CORNER)
set tag [string tolower $corner]
file mkdir $views_dir

# PARASITICS
# The wires are extracted and read ahead of the constraints, so that the reference register
# of their port delays is chosen on the extracted clock tree. They are read again after the
# constraints, whose port loads are timed wrongly until then.
set ::clock_tree_built 1
read_libraries
read_db $pnr_dir/${design}_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$tag.spef
read_spef $views_dir/${design}_$tag.spef
read_constraints
read_spef $views_dir/${design}_$tag.spef
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name ${design}_$tag -cell_name $design $views_dir/${design}_$tag.lib
