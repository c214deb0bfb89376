source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage routed $timing_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach name $timing_corners {
  read_spef -corner $name $pnr_dir/${design}_routed.spef
}
report_corner_slacks eco_before

# SNAPSHOT
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set pins_before [$net getName] [net_pins $net]
}

# VIOLATIONS
set misses 0
foreach name $timing_corners {
  if {[worst_slack -max -corner $name] < $eco_setup_margin} { incr misses }
  if {[worst_slack -min -corner $name] < $eco_hold_margin} { incr misses }
}
set electrical_file $pnr_dir/reports/eco_before_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_file
set file [open $electrical_file]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
puts "eco: $misses corner checks under their margins, $electrical slew, cap or fanout violations"

# REPAIR
# The repairs also pad ends that meet narrowly, so they run only where something misses,
# and the patch stays small.
global_route -start_incremental
if {$electrical > 0} { repair_design }
if {$misses > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
}
detailed_placement

# TOUCHED NETS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
# Removed buffers leave nets whose cells are all unchanged, so nets are compared by pins too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $changed cells added, moved or resized, $removed removed, [dict size $touched] nets to route again"

# A net that lost a cell keeps wire to a pin that is gone, so every net of the patch is
# routed afresh.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $touched] > 0 || $removed > 0} {
  detailed_route -output_drc $pnr_dir/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
}
check_placement -verbose
global_connect
check_supplies
save_stage eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${design}_eco.spef
foreach name $timing_corners {
  read_spef -corner $name $pnr_dir/${design}_eco.spef
}
report_stage eco
