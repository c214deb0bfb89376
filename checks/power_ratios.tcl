source [file join [file dirname [info script]] load_design.tcl]

set scope [require_env XSA_VCD_SCOPE]
set idle_limit 15.0
set quarter_limit 40.0
set runs {sustained idle quarter}
set vcd_files [dict create]
foreach run $runs {
  dict set vcd_files $run [require_file [require_env XSA_VCD_[string toupper $run]]]
}
set figures_file ""
if {[info exists ::env(XSA_POWER_FIGURES)]} { set figures_file $::env(XSA_POWER_FIGURES) }

load_parasitics

# FIGURES
set figures [list "corner $corner" "layout $db_file" "period [get_property [get_clocks clk] period]"]
if {$spef_file ne ""} {
  lappend figures "parasitics extracted $spef_file"
} else {
  lappend figures "parasitics estimated"
}
foreach lib $liberty_files { lappend figures "library $lib" }

# RUNS
# The SRAMs stay out of the ratios, since their figure rests on the SRAM model.
set powers [dict create]
foreach run $runs {
  set file [dict get $vcd_files $run]
  lassign [read_activity $run $file $scope] annotated pins
  set groups [power_groups $run]
  set cells [expr {[dict get $groups Sequential total] + [dict get $groups Combinational total] \
    + [dict get $groups Clock total]}]
  set macro [dict get $groups Macro total]
  dict set powers $run $cells
  puts [format "%-10s %d pins from %s" $run $annotated [file tail $file]]
  puts [captured report_power]
  puts [format "%-10s standard cells %.3f mW, SRAMs %.3f mW (left out)" $run [expr {$cells * 1e3}] \
    [expr {$macro * 1e3}]]
  lappend figures "activity $run $file $annotated $pins"

  # An idle spare has every pin on a tie net of its cluster or open, but for a flip-flop's
  # clock pin, which is on the tree. The power report holds idle gates to leakage alone and
  # gives the idle flip-flops' power, which comes from the clock pin, a line of its own. A
  # spare that a fix in metal has wired in drives or reads another net, and its power is that
  # of the logic it joined; it is counted apart.
  set spares [get_cells -quiet $spare_pattern]
  if {[llength $spares] == 0} { error "$run: no spare cells match $spare_pattern" }
  set idle_spares {}
  set idle_flops {}
  set used_spares {}
  set flop_pins {}
  set gate_pins {}
  foreach spare $spares {
    set used 0
    set clocked 0
    set held {}
    foreach pin [get_pins -quiet -of_objects $spare] {
      set net [get_nets -quiet -of_objects $pin]
      # An open pin gives no net, which the timer spells NULL.
      if {$net in {"" NULL}} { continue }
      if {[string match $spare_tie_pattern [get_full_name $net]]} {
        lappend held $pin
      } elseif {[get_property $pin is_register_clock] && [get_property $pin is_clock]} {
        set clocked 1
      } else {
        set used 1
      }
    }
    if {$used} {
      lappend used_spares $spare
    } else {
      if {$clocked} {
        lappend idle_flops $spare
        lappend flop_pins {*}$held
      } else {
        lappend idle_spares $spare
        lappend gate_pins {*}$held
      }
    }
  }
  if {[llength $idle_spares] == 0} { error "$run: every spare gate is wired in" }

  # Idle inputs hold still
  set moving {}
  foreach pin [concat $flop_pins $gate_pins] {
    set density [lindex [get_property $pin activity] 0]
    if {![string is double -strict $density]} { error "$run: no activity of [get_full_name $pin]" }
    if {$density != 0} { lappend moving "[get_full_name $pin] ($density/s)" }
  }
  if {[llength $moving] > 0} {
    error "$run: [llength $moving] tied inputs of idle spares toggle, such as [join [lrange $moving 0 2] {, }]"
  }

  foreach {kind cells} [list spares $idle_spares spare_flops $idle_flops spares_used $used_spares] {
    set rows 0
    set dynamic 0.0
    set leakage_sum 0.0
    if {[llength $cells] > 0} {
      foreach line [split [captured {report_power -instances $cells -digits 12}] \n] {
        if {![regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+\S+$} $line -> internal switching leakage]} {
          continue
        }
        incr rows
        set dynamic [expr {$dynamic + $internal + $switching}]
        set leakage_sum [expr {$leakage_sum + $leakage}]
      }
    }
    if {$rows != [llength $cells]} { error "$run: report_power gave $rows rows for [llength $cells] cells ($kind)" }
    puts [format "%-10s %s %d, leakage %.4f uW, dynamic %.4f uW" $run \
      [dict get {spares "idle spare gates" spare_flops "idle spare flip-flops" spares_used "spare cells in use"} $kind] \
      $rows [expr {$leakage_sum * 1e6}] [expr {$dynamic * 1e6}]]
    lappend figures [format "%s %s %d %.6e %.6e" $kind $run $rows $dynamic $leakage_sum]
  }
  foreach spare $used_spares { lappend figures "spare_used $run [get_full_name $spare]" }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    foreach part {internal switching leakage total} {
      lappend figures "power $run $group $part [dict get $groups $group $part]"
    }
  }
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
foreach {run share limit} [list idle $idle_pct $idle_limit quarter $quarter_pct $quarter_limit] {
  set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
  lappend figures [format "ratio %s %.6f %.1f %s" $run $share $limit $verdict]
}
if {$idle_pct > $idle_limit} {
  puts [format "power_ratios: FAIL idle is %.1f%% of sustained, above %.0f%%" $idle_pct $idle_limit]
  incr faults
}
if {$quarter_pct > $quarter_limit} {
  puts [format "power_ratios: FAIL quarter rate is %.1f%% of sustained, above %.0f%%" $quarter_pct $quarter_limit]
  incr faults
}

# The figures are written whatever the verdict, so that the power report can show a failing ratio.
if {$figures_file ne ""} {
  set channel [open $figures_file.tmp w]
  puts $channel [join $figures \n]
  close $channel
  file rename -force $figures_file.tmp $figures_file
}
if {$faults > 0} { exit 1 }
puts "power_ratios: PASS"
