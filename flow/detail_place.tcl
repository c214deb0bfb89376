source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
require_constrained

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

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
