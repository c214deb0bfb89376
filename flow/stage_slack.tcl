source [file join [file dirname [info script]] load.tcl]

set sdc_file constraints/xsa_func.sdc
set report_file $pnr_dir/reports/stage_slack_ss.rpt
set odb_file $pnr_dir/${design}_final.odb
set spef_file $pnr_dir/${design}_final.spef

# FINAL LAYOUT AT SS
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} { error "$file not found" }
}
set ::clock_tree_built 1
read_libraries
read_db $odb_file
read_spef $spef_file
read_constraints
read_spef $spef_file
require_constrained

# STAGES
# An endpoint takes the stage of its register. Paths from or to a port are counted
# under that port's interface, and SRAM pins under their own heading.
set stages {
  {score D1}       {u_score[./]d1_}
  {score D2}       {u_score[./]d2_}
  {score D3}       {u_score[./]d3_}
  {score S1}       {u_score[./]s1_}
  {softmax M1}     {u_softmax[./](maximum|m1_)}
  {softmax E1}     {u_softmax[./]e1_}
  {A1 products}    {u_softmax[./]a1_|u_accum[./]product}
  {A2 loops}       {u_softmax[./]sum|u_accum[./]accumulator}
  {lane query}     {u_lane[./](shadow_|query|scale)}
  {lane control}   {u_lane[./]}
  {kv_bcast}       {(^|[./])u_kv_bcast[./]}
  {normalizer}     {(^|[./])u_normalizer[./]}
  {sequencer}      {(^|[./])u_sequencer[./]}
  {ingress}        {(^|[./])u_ingress[./]}
  {egress}         {(^|[./])u_egress[./]}
}
set headings [concat {{ingress ports} {egress ports} {SRAM pins}} [dict keys $stages] other]

proc stage_of {start end} {
  global stages
  set start_pin [get_pins -quiet $start]
  if {$start_pin eq "" && [get_ports -quiet $start] ne ""} {
    return [expr {[string match m_axis_* $start] ? "egress ports" : "ingress ports"}]
  }
  if {[get_ports -quiet $end] ne ""} {
    return [expr {[string match m_axis_* $end] ? "egress ports" : "ingress ports"}]
  }
  set cell [get_cells -of_objects [get_pins $end]]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match fakeram* [get_property $cell ref_name]]} {
    return "SRAM pins"
  }
  foreach {stage pattern} $stages {
    if {[regexp $pattern $end]} { return $stage }
  }
  return other
}

# FAILING ENDPOINTS
set path_limit 200000
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
if {[llength $ends] >= $path_limit} { error "more than $path_limit failing endpoints" }
set table [dict create]
foreach heading $headings { dict set table $heading [list 0 0.0 0.0 ""] }
file mkdir [file dirname $report_file]
set listing [open [file rootname $report_file].tsv w]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set stage [stage_of $start $finish]
  puts $listing [format "%.1f\t%s\t%s\t%s" $slack $stage $finish $start]
  lassign [dict get $table $stage] count worst total example
  incr count
  set total [expr {$total + $slack}]
  if {$count == 1 || $slack < $worst} {
    set worst $slack
    set example "$finish <- $start"
  }
  dict set table $stage [list $count $worst $total $example]
}

close $listing

# REPORT
set odb_sum [lindex [exec sha1sum $odb_file] 0]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Failing setup endpoints by stage, mode func ($sdc_file, clk [get_property [get_clocks clk] period] ps), corner SS"
puts $report "Database $odb_file (sha1 $odb_sum), parasitics $spef_file"
puts $report ""
puts $report [format "%-16s %7s %9s %11s  %s" stage count "worst ps" "total ps" "worst endpoint <- startpoint"]
set all_count 0
set all_total 0.0
foreach heading $headings {
  lassign [dict get $table $heading] count worst total example
  incr all_count $count
  set all_total [expr {$all_total + $total}]
  if {$count == 0} {
    puts $report [format "%-16s %7d %9s %11s" $heading 0 - -]
  } else {
    puts $report [format "%-16s %7d %9.1f %11.1f  %s" $heading $count $worst $total $example]
  }
}
puts $report [format "%-16s %7d %9s %11.1f" all $all_count "" $all_total]
close $report
puts "stage slack: $all_count failing endpoints written to $report_file"
