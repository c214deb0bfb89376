source [file join [file dirname [info script]] load.tcl]

set sdc_file constraints/xsa_func.sdc
set path_count 10
set tolerance 0.5  ;# ps between the parts of a path and its arrival or required time
set report_file $pnr_dir/reports/worst_paths_ss.rpt
set odb_file $pnr_dir/${design}_final.odb
set spef_file $pnr_dir/${design}_final.spef

# FINAL LAYOUT AT SS
# The SPEF is read on both sides of the constraints, because the port loads that they
# set are timed wrongly until the parasitics are read again.
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} { error "$file not found" }
}
if {[file mtime $spef_file] < [file mtime $odb_file]} {
  error "$spef_file is older than $odb_file"
}
set ::clock_tree_built 1
read_libraries
read_db $odb_file
read_spef $spef_file
read_constraints
read_spef $spef_file
require_constrained

# SETUP UNCERTAINTY
# The timer gives no query for the uncertainty, so it is taken from the constraints as
# written back, clock by clock. Any other form of the command stops the report.
set sdc_copy [file join $pnr_dir worst_paths_as_read.sdc]
write_sdc $sdc_copy
set file [open $sdc_copy]
set written [read $file]
close $file
set uncertainty [dict create]
foreach line [split [string map [list "\\\n" " "] $written] "\n"] {
  if {![string match "set_clock_uncertainty *" $line]} { continue }
  if {![regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.eE]+)\s+(\S+|\[get_clocks \{[^\}]+\}\])$} \
          $line -> side value target]} {
    error "uncertainty not understood: $line"
  }
  regexp {^\[get_clocks \{(.*)\}\]$} $target -> target
  if {[llength [get_clocks -quiet $target]] != 1} { error "uncertainty on something other than one clock: $line" }
  if {[string trim $side] ne "-hold"} { dict set uncertainty $target $value }
}

proc to_ps {seconds} { sta::time_sta_ui $seconds }
proc rise_fall {edge} {
  switch -- $edge {
    ^ - rise { return rise }
    v - fall { return fall }
  }
  error "edge $edge is neither rise nor fall"
}

# PATH SPLIT
# Arrival is launch latency, cell delays (clock to output included) and wire delays, or
# the input delay for a port. Required is the capture edge and latency less uncertainty
# and setup, plus the pessimism that the common clock path returns.
proc split_path {end} {
  global uncertainty
  if {![$end is_check] && ![$end is_gated_clock]} {
    error "[get_full_name [$end pin]]: only register, macro and clock-gate checks are split"
  }
  set points [get_property $end points]
  set first [lindex $points 0]
  set start [$first pin]
  set split [dict create endpoint [get_full_name [$end pin]] slack [get_property $end slack] \
    arrival [get_property $end arrival] required [get_property $end required] \
    port 0 launch 0.0 input 0.0 logic 0.0 wire 0.0 levels 0]

  # Launch
  if {[$start is_top_level_port]} {
    dict set split port 1
    dict set split startpoint [get_full_name $start]
    dict set split input [get_property $first arrival]
  } else {
    set pins [[$end path] pins]
    set clock_pin [lindex $pins [llength $points]]
    if {[lindex $pins [llength $points]-1] ne $start || $clock_pin eq ""
        || [$clock_pin instance] ne [$start instance]} {
      error "[dict get $split endpoint]: no launch clock pin ahead of [get_full_name $start]"
    }
    set clock [get_name [get_property $end startpoint_clock]]
    if {![regexp "^\\S+ \\S+ \\S+ [string map {. \\.} $clock] (\[\\^v\]) " [$first tag] -> launch_edge]} {
      error "[dict get $split endpoint]: launch edge not found in [$first tag]"
    }
    set launch [get_property $clock_pin arrival_max_[rise_fall $launch_edge]]
    dict set split startpoint [get_full_name $clock_pin]
    dict set split launch $launch
    dict set split logic [expr {[get_property $first arrival] - $launch}]
    dict incr split levels
  }

  # Data path
  set previous $first
  foreach point [lrange $points 1 end] {
    set from [$previous pin]
    set to [$point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    # A full adder's SN output is timed from its own CON output, so an arc within a cell
    # can start at an output pin too.
    if {[$to is_driver] && [$from instance] eq [$to instance] && ![$to is_top_level_port]} {
      dict set split logic [expr {[dict get $split logic] + $delay}]
      dict incr split levels
    } elseif {[$from is_driver] && [$to is_load]} {
      dict set split wire [expr {[dict get $split wire] + $delay}]
    } else {
      error "[dict get $split endpoint]: arc [get_full_name $from] to [get_full_name $to] is neither cell nor wire"
    }
    set previous $point
  }

  # Capture
  set capture_clock [get_name [$end target_clk]]
  if {![dict exists $uncertainty $capture_clock]} { error "no setup uncertainty on $capture_clock" }
  set capture_pin [get_property $end endpoint_clock_pin]
  if {$capture_pin eq "" || $capture_pin eq "NULL"} {
    error "[dict get $split endpoint]: no capture clock pin"
  }
  set capture_edge [rise_fall [[$end target_clk_edge] transition]]
  dict set split capture [get_property $capture_pin arrival_min_$capture_edge]
  dict set split edge [to_ps [$end target_clk_time]]
  dict set split uncertainty [dict get $uncertainty $capture_clock]
  dict set split crpr [to_ps [$end check_crpr]]
  dict set split setup [to_ps [$end margin]]
  dict set split timer_capture [to_ps [$end target_clk_delay]]
  dict set split timer_skew [to_ps [$end clk_skew]]
  dict set split skew [expr {[dict get $split launch] - [dict get $split capture]}]
  return $split
}

# The parts must give the timer's own arrival, required time, capture latency and skew.
proc check_split {split} {
  global tolerance
  dict with split {
    set sums [list \
      arrival [expr {$launch + $input + $logic + $wire}] $arrival \
      required [expr {$edge + $capture - $uncertainty + $crpr - $setup}] $required \
      "capture latency" $capture $timer_capture]
    if {!$port} {
      lappend sums skew [expr {$skew + $uncertainty - $crpr}] $timer_skew
    }
  }
  foreach {name parts total} $sums {
    if {abs($parts - $total) > $tolerance} {
      error [format "%s: %s from the parts %.3f ps, timer %.3f ps" [dict get $split endpoint] $name $parts $total]
    }
  }
}

# WORST ENDPOINTS
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $path_count} { error "only [llength $ends] setup endpoints found" }
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
set ends [lmap entry [lrange $ranked 0 $path_count-1] { lindex $entry 1 }]
set splits {}
foreach end $ends {
  set split [split_path $end]
  check_split $split
  # Each path is found again by its pins and edges for the derate figure below.
  set points [get_property $end points]
  set through {}
  foreach point [lrange $points 0 end-1] {
    lappend through -[rise_fall [$point edge]]_through [$point pin]
  }
  dict set split through [list {*}$through -[rise_fall [[lindex $points end] edge]]_to [[lindex $points end] pin]]
  dict set split point_count [llength $points]
  lappend splits $split
}

# DERATES
# The same paths without any derate; the slack gained is what the derates cost each path.
unset_timing_derate
set derated {}
foreach split $splits {
  set again [find_timing_paths -path_delay max {*}[dict get $split through]]
  if {[llength $again] != 1 || [llength [get_property [lindex $again 0] points]] != [dict get $split point_count]} {
    error "[dict get $split endpoint]: path not found again without derates"
  }
  dict set split derate [expr {[get_property [lindex $again 0] slack] - [dict get $split slack]}]
  # Nominal skew: the clock arrivals of both ends with the derates off.
  set nominal -
  if {![dict get $split port]} {
    set capture_pin [get_property [lindex $again 0] endpoint_clock_pin]
    set nominal [expr {[get_property [get_pins [dict get $split startpoint]] arrival_max_rise] \
      - [get_property $capture_pin arrival_max_rise]}]
  }
  dict set split nominal $nominal
  lappend derated $split
}
set splits $derated

# REPORT
set odb_sum [lindex [exec sha1sum $odb_file] 0]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Worst setup endpoints, mode func ($sdc_file), corner SS"
puts $report "Database $odb_file (sha1 $odb_sum), parasitics $spef_file"
puts $report ""
puts $report "Times in ps. Each path is the worst to its endpoint."
puts $report "  arrival  = launch + logic + wire, or input + logic + wire from a port"
puts $report "  required = edge + capture - uncert + crpr - setup"
puts $report "  skew     = launch - capture, late launch against early capture"
puts $report "  net      = skew - crpr, what the clock costs the path"
puts $report "  nominal  = launch - capture with every derate removed"
puts $report "Logic holds every cell delay from the launch clock pin on, clock to output included,"
puts $report "and levels counts those cell arcs. Wire is the interconnect delay from driver to load pin;"
puts $report "the load of a wire acts through its driver and counts under logic. Derate is the slack"
puts $report "the same path gains with every derate removed; it is spread over the other terms."
puts $report ""
set format "%2s %7s %7s %8s %7s %7s %6s %6s %7s %7s %6s %6s %6s %6s %6s %6s %6s  %s"
puts $report [format $format # slack arrival required launch capture skew net nominal logic wire edge setup uncert crpr \
  derate levels "endpoint <- startpoint"]
proc path_line {rank split} {
  dict with split {
    set start $startpoint
    set launch [format %.1f $launch]
    set net [format %.1f [expr {$skew - $crpr}]]
    set skew [format %.1f $skew]
    # A port has no launch latency of its own; its input delay is shown with its name.
    if {$port} {
      set start "$startpoint (input [format %.1f $input])"
      set launch -
      set skew -
      set net -
    } else {
      set nominal [format %.1f $nominal]
    }
    return [format "%2d %7.1f %7.1f %8.1f %7s %7.1f %6s %6s %7s %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6d  %s <- %s" \
      $rank $slack $arrival $required $launch $capture $skew $net $nominal $logic $wire $edge $setup $uncertainty $crpr \
      $derate $levels $endpoint $start]
  }
}
set rank 0
foreach split $splits {
  puts $report [path_line [incr rank] $split]
}
puts $report ""
puts $report [format "Every split adds up to the timer's arrival, required time, capture latency and skew within %.1f ps." \
  $tolerance]
close $report
puts "worst paths: $path_count endpoints written to $report_file"

# SELF-TEST
# The sum check must refuse a split with a term left out.
if {[info exists ::env(XSA_PATHS_SELFTEST)]} {
  set worst [lindex $splits 0]
  foreach {term label} {wire "the wire delays" capture "the capture latency" uncertainty "the uncertainty"} {
    if {![catch {check_split [dict replace $worst $term 0.0]} message]} {
      error "self-test: a split without $label passed"
    }
    puts "self-test: refused a split without $label ($message)"
  }
  puts "self-test: passed"
}
