source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
require_constrained

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# REGISTERS OUT OF THE MACRO BANDS
# Global placement may leave a register over an SRAM, and legalizing then takes it to the
# nearest free row, which can lie in an escape channel. No spare cluster sits there, so
# such a register would be out of a fix's reach. Each register over an SRAM, its halo or a
# channel is moved out of that band first, to the nearest side that has rows.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend bands [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc band_at {x y} {
  global bands
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $band }
  }
  return {}
}
proc band_exit {x y width height dx dy} {
  global core
  while {[set band [band_at $x $y]] ne {} || [set band [band_at [expr {$x + $width}] [expr {$y + $height}]]] ne {}} {
    lassign $band x0 y0 x1 y1
    if {$dx < 0} { set x [expr {$x0 - $width - 1}] } elseif {$dx > 0} { set x [expr {$x1 + 1}] }
    if {$dy < 0} { set y [expr {$y0 - $height - 1}] } elseif {$dy > 0} { set y [expr {$y1 + 1}] }
  }
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return {} }
  return [list $x $y]
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst isFixed] || [string match ${spare_prefix}_* [$inst getName]]} { continue }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[band_at $x $y] eq {} && [band_at [expr {$x + $width}] [expr {$y + $height}]] eq {}} { continue }
  set best {}
  foreach way {{-1 0} {1 0} {0 -1} {0 1}} {
    set exit [band_exit $x $y $width $height {*}$way]
    if {$exit eq {}} { continue }
    set cost [expr {abs([lindex $exit 0] - $x) + abs([lindex $exit 1] - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost {*}$exit] }
  }
  if {$best eq {}} { error "register [$inst getName] has no way out of its band" }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "registers moved out of the macro bands: $moved"

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies

# SCAN ENABLE TREE
proc fanout_tree {net} {
  set buffers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      incr buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [fanout_tree [$out getNet]] more_buffers more_sinks
          incr buffers $more_buffers
          incr sinks $more_sinks
        }
      }
    } else {
      incr sinks
    }
  }
  return [list $buffers $sinks]
}
set scan_net [[$block findBTerm $scan_enable_port] getNet]
lassign [fanout_tree $scan_net] scan_buffers scan_sinks
puts "scan_en tree: $scan_buffers buffers and inverters, $scan_sinks pins, [llength [$scan_net getITerms]] loads at the port"

# REPORTS
estimate_parasitics -placement
set reports $pnr_dir/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_worst_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area
report_utilization placed
report_cell_usage > $reports/placed_cells.rpt

save_stage placed
write_verilog $pnr_dir/${design}_placed.v
