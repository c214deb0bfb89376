source [file join [file dirname [info script]] load_design.tcl]

set period [get_property [get_clocks clk] period]
set tolerance_share 0.05
set tolerance_limit 30.0
set tolerance [expr {min($tolerance_share * $period, $tolerance_limit)}]

set_propagated_clock [all_clocks]
load_parasitics

# CLOCK PINS
set flop_pins {}
set sram_pins {}
set clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match $spare_pattern [get_full_name $cell]]} { continue }
  dict set clock_pin [get_full_name $cell] $pin
  if {[string match fakeram7_* [get_property $cell ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {[llength $flop_pins] == 0} { error "no register clock pins found" }

# PORT REGISTERS
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set port_cells [dict create]
foreach cell [sta::get_fanout -from $ingress_inputs -endpoints_only -flat -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $clock_pin $name]} { dict set port_cells $name capture }
}
set capture_count [dict size $port_cells]
foreach cell [sta::get_fanin -to $stream_outputs -startpoints_only -flat -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $clock_pin $name]} { dict set port_cells $name launch }
}
set port_pins {}
foreach name [dict keys $port_cells] {
  if {[string match fakeram7_* [get_property [get_cells $name] ref_name]]} { continue }
  lappend port_pins [dict get $clock_pin $name]
}
if {[llength $port_pins] == 0} { error "no port registers found" }
puts "port registers: [llength $port_pins] ($capture_count capture from s_axis inputs, the rest launch outputs)"

# ARRIVALS
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    lappend values [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}

proc summary {label values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
  set count [llength $values]
  set low [lindex $values 0 0]
  set high [lindex $values end 0]
  set mean [expr {$sum / $count}]
  puts [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $high $mean [expr {$high - $low}]]
  return $mean
}

set flop_arrivals [arrivals $flop_pins]
set port_arrivals [arrivals $port_pins]
puts [format "clock latency at %s, ps (late, rising edge)" $corner]
puts [format "%-16s %7s %9s %9s %9s %9s" group pins min max mean skew]
summary registers $flop_arrivals
set port_mean [summary "port registers" $port_arrivals]
if {[llength $sram_pins] > 0} { summary srams [arrivals $sram_pins] }

# PORT REGISTER WINDOW
set outside {}
foreach value $port_arrivals {
  lassign $value arrival name
  if {abs($arrival - $port_mean) > $tolerance} { lappend outside [list [expr {$arrival - $port_mean}] $name] }
}
set outside [lsort -real -index 0 $outside]
puts [format "window: %.1f ps around the port-register mean of %.1f ps (%.0f%% of %.1f ps, at most %.0f ps)" \
  $tolerance $port_mean [expr {100 * $tolerance_share}] $period $tolerance_limit]
if {[llength $outside] > 0} {
  set shown $outside
  if {[llength $outside] > 10} { set shown [concat [lrange $outside 0 4] [lrange $outside end-4 end]] }
  foreach value $shown {
    puts [format "  %+7.1f ps %s" {*}$value]
  }
  puts "clock_skew: FAIL [llength $outside] of [llength $port_arrivals] port registers lie outside the window"
  exit 1
}
puts "clock_skew: PASS every port register lies inside the window"
