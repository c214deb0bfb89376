package require json
source [file join [file dirname [info script]] load_design.tcl]

set scope [require_env XSA_VCD_SCOPE]
set idle_limit 15.0
set quarter_limit 40.0
set runs {sustained idle quarter}
set vcd_files [dict create]
foreach run $runs {
  dict set vcd_files $run [require_file [require_env XSA_VCD_[string toupper $run]]]
}

load_parasitics

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# RUNS
set powers [dict create]
foreach run $runs {
  set file [dict get $vcd_files $run]
  # Every pin must carry its activity from this run, and the clock must toggle
  # at the constrained period, or the window was read wrongly.
  set reading [captured {read_vcd -scope $scope $file}]
  puts -nonewline $reading
  foreach fault {{differs from SDC clock period} {has no vcd transitions} {VCD max time is zero}} {
    if {[string first $fault $reading] >= 0} { error "$run: $file: $fault" }
  }
  set annotation [captured report_activity_annotation]
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} { error "activity annotation cannot be read" }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} { error "$file annotated no pin" }
  if {$unannotated > 0} { error "$run: $unannotated pins have no activity from $file" }

  # Standard cells are the sequential, combinational and clock groups. The
  # SRAMs are the macro group and stay out, since their figure rests on the
  # SRAM model.
  set groups [json::json2dict [captured {report_power -format json -digits 6}]]
  set sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group total]} { error "report_power gave no $group group" }
    if {$group ne "Total"} { set sum [expr {$sum + [dict get $groups $group total]}] }
  }
  set total [dict get $groups Total total]
  if {abs($sum - $total) > 1e-3 * $total} { error "$run: the power groups add up to $sum W, not $total W" }
  set cells [expr {[dict get $groups Sequential total] + [dict get $groups Combinational total] \
    + [dict get $groups Clock total]}]
  set macro [dict get $groups Macro total]
  dict set powers $run $cells
  puts [format "%-10s %d pins from %s" $run $annotated [file tail $file]]
  puts [captured report_power]
  puts [format "%-10s standard cells %.3f mW, SRAMs %.3f mW (left out)" $run [expr {$cells * 1e3}] \
    [expr {$macro * 1e3}]]
}

# RATIOS
set sustained [dict get $powers sustained]
if {$sustained <= 0} { error "sustained standard-cell power is $sustained W" }
set idle_pct [expr {100.0 * [dict get $powers idle] / $sustained}]
set quarter_pct [expr {100.0 * [dict get $powers quarter] / $sustained}]
puts [format "power at %s: sustained %.3f mW, idle %.3f mW, quarter %.3f mW (standard cells)" $corner \
  [expr {$sustained * 1e3}] [expr {[dict get $powers idle] * 1e3}] [expr {[dict get $powers quarter] * 1e3}]]
puts [format "idle/sustained %.1f%% (limit %.0f%%), quarter/sustained %.1f%% (limit %.0f%%)" \
  $idle_pct $idle_limit $quarter_pct $quarter_limit]
set faults 0
if {$idle_pct > $idle_limit} {
  puts [format "power_ratios: FAIL idle is %.1f%% of sustained, above %.0f%%" $idle_pct $idle_limit]
  incr faults
}
if {$quarter_pct > $quarter_limit} {
  puts [format "power_ratios: FAIL quarter rate is %.1f%% of sustained, above %.0f%%" $quarter_pct $quarter_limit]
  incr faults
}
if {$faults > 0} { exit 1 }
puts "power_ratios: PASS"
