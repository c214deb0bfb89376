source checks/load_design.tcl

set_propagated_clock [all_clocks]
load_parasitics

# ARRIVALS
# Late arrivals at one corner, as the hold check at an SRAM input reads its clock.
set registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match $spare_pattern [get_full_name $cell]]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
  if {[string match fakeram7_* [get_property $cell ref_name]]} {
    lappend srams [list [get_full_name $pin] $arrival]
  } else {
    lappend registers $arrival
  }
}
if {[llength $srams] != 7} { error "[llength $srams] SRAM clock pins found, 7 expected" }
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "sram clocks %s: registers' mean late arrival %.1f ps over %d pins" $corner $mean [llength $registers]]
set values {}
foreach sram [lsort -index 0 $srams] {
  lassign $sram name arrival
  lappend values $arrival
  puts [format "sram clocks %s: %-40s %6.1f ps, %5.1f ps before the mean" $corner $name $arrival [expr {$mean - $arrival}]]
}
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
puts [format "sram clocks %s: %.1f to %.1f ps, %.1f ps apart" $corner $low $high [expr {$high - $low}]]
