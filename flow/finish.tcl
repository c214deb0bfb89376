source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage eco $timing_corners
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reports $pnr_dir/reports
file mkdir $reports

# ANTENNAS
# The technology LEF of ASAP7 has no antenna rules, so the check is expected to pass empty.
set antenna_nets [check_antennas -report_file $reports/final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Every row must be covered from end to end by taps, cells and fill.
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y width} $row_width {
  set covered [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
  if {$covered != $width} {
    incr gaps
    if {$gaps <= 10} {
      puts [format "row at y %.3f: %.3f of %.3f um covered" [expr {$y / double($dbu)}] \
        [expr {$covered / double($dbu)}] [expr {$width / double($dbu)}]]
    }
  }
}
puts "fill: [dict size $row_width] row heights, $gaps not covered exactly"
if {$gaps > 0} { error "$gaps row heights are not filled" }

# FINAL CHECKS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} { error "$unplaced instances are not placed" }
detailed_route -check_only -output_drc $reports/final_drc.rpt

# The router leaves markers at supplies, fill and blockages out of its count, so
# check_drc lists every marker, and the stage stops on any.
drt::check_drc -output_file $reports/final_check_drc.rpt
set file [open $reports/final_check_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "check_drc: $markers markers"
if {$markers > 0} { error "check_drc finds $markers markers on the final database" }
save_stage final

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${design}_final.spef
foreach name $timing_corners {
  read_spef -corner $name $pnr_dir/${design}_final.spef
}
report_stage final
report_register_clocks final
foreach name $timing_corners {
  puts "clock tree at $name:"
  report_clock_latency -scenes $name
  report_clock_skew -scenes $name
}
report_cell_usage > $reports/final_cells.rpt
