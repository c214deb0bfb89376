source [file join [file dirname [info script]] load.tcl]

open_stage placed $timing_corners
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches must meet a buffer or an inverter first: an input on all its
# loads, an output on its driver. Those that meet other logic get a buffer beside the pin.
proc is_repeater {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_repeater $iterm]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_repeater $iterm]} { set bare 1 }
  }
  if {!$bare} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
# Repair would take a port buffer out again where it sees no timing gain, as
# it did on rst_n, so the buffers are kept as placed.
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "port buffers: $port_buffers added"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers. Their clock pins are taken off before the tree and joined to it afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne [[$block findBTerm clk] getNet]} {
    error "[$inst getName] is clocked by [$net getName], not by the free clock"
  }
  lappend srams $inst
  $iterm disconnect
}
puts "clock tree: [llength $srams] SRAM clock pins taken off"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts

# SRAMS ON THE REGISTER TREE
# Every net of the free clock that the tree drives and that reaches a clock gate or a
# register is a candidate. Each SRAM takes the nearest one through a buffer of its own
# beside the pin, so that the long wire up the channel does not slow the leaf.
proc tree_nets {net} {
  set nets {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend nets {*}[tree_nets $out] }
    } else {
      set leaf 1
    }
  }
  if {$leaf} { lappend nets $net }
  return $nets
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}
set leaves {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  set location [driver_location $net]
  if {$location ne {}} { lappend leaves [list $net {*}$location] }
}
puts "clock tree: [llength $leaves] leaf nets on the free clock"

foreach inst $srams {
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  # The buffer goes a few rows inside the core from the pin, in the escape channel.
  set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
  set bx [expr {$px / double($dbu) + $side}]
  set by [expr {$py / double($dbu)}]
  set by [expr {$by > 75 ? $by - 4.0 : $by + 4.0}]
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [$inst getName]/clk] \
    -location [list $bx $by] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts [format "clock tree: %s hangs on %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# TIMING WITH THE TREE
# The port budgets follow the tree once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
require_constrained
estimate_parasitics -placement
report_corner_slacks tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
foreach name $timing_corners {
  puts "clock tree at $name:"
  report_clock_latency -scenes $name
  report_clock_skew -scenes $name
  report_clock_skew -hold -scenes $name
}
set reports $pnr_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt
foreach inst $srams {
  report_checks -path_delay min -to [get_pins [$inst getName]/we_in] -format full_clock \
    >> $reports/cts_sram_clocks.rpt
}
report_stage cts
report_register_clocks cts
report_cell_usage > $reports/cts_cells.rpt

save_stage cts
