source [file join [file dirname [info script]] load.tcl]

# The Liberty views are written without the input drivers, so the insertion delay is
# taken from an ideal edge at the clock pin as well.
set ::env(SDC_NO_DRIVERS) 1
set sdc_file $views_sdc
set corner $::env(XSA_VIEW_CORNER)
set tag [string tolower $corner]
set odb_file $pnr_dir/${design}_final.odb
set spef_file $pnr_dir/${design}_final.spef
set handoff_file $views_dir/${design}_$tag.sdc
if {[info exists ::env(XSA_HANDOFF_FILE)]} { set handoff_file $::env(XSA_HANDOFF_FILE) }
file mkdir $views_dir

# FINAL LAYOUT
# The SPEF is read before the constraints, so that their reference register is chosen on
# the extracted clock tree, and again after them for the port loads.
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} { error "$file not found" }
}
if {[file mtime $spef_file] < [file mtime $odb_file]} { error "$spef_file is older than $odb_file" }
set ::clock_tree_built 1
read_libraries
read_db $odb_file
read_spef $spef_file
read_constraints
read_spef $spef_file

# BLOCK CONSTRAINTS
# The functional constraints are copied paragraph by paragraph, with the port file in
# place of its source line. Anything that they hold beyond the forms below stops the run.
proc read_paragraphs {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set file [open $path]
  set text [string trim [read $file] \n]
  close $file
  set paragraphs {}
  set current {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      if {[llength $current]} { lappend paragraphs $current }
      set current {}
      continue
    }
    lappend current $line
  }
  if {[llength $current]} { lappend paragraphs $current }
  return $paragraphs
}

proc commands_of {paragraph} {
  lmap line $paragraph { expr {[string match #* [string trim $line]] ? [continue] : [string trim $line]} }
}

proc flatten {path} {
  set paragraphs {}
  foreach paragraph [read_paragraphs $path] {
    set commands [commands_of $paragraph]
    if {[lsearch -glob $commands *SDC_NO_DRIVERS*] >= 0} { continue }
    if {[llength $commands] == 1 && [regexp {^source (constraints/\S+\.sdc)$} [lindex $commands 0] -> inner]} {
      lappend paragraphs {*}[flatten $inner]
      continue
    }
    lappend paragraphs $paragraph
  }
  return $paragraphs
}

set paragraphs [flatten $views_sdc]
set clock ""
set outside ""
foreach paragraph $paragraphs {
  foreach command [commands_of $paragraph] {
    regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> outside clock
  }
}
if {$clock eq ""} { error "$views_sdc: no port clock from at_mean_arrival" }

# INSERTION DELAY
# Mean late and early arrival of the rising edge at the clock pins of the registers that
# the clock-skew check counts, the SRAMs and the spare flip-flops left out.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
set late_sum 0.0
set early_sum 0.0
set register_count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $blocks || [string match ${spare_prefix}_* [get_full_name $cell]]} { continue }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set late_sum [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
  incr register_count
}
if {$register_count == 0} { error "no register is clocked by $clock" }
set late [expr {$late_sum / $register_count}]
set early [expr {$early_sum / $register_count}]
puts [format "handoff %s: mean clock arrival at %d registers %.1f ps late, %.1f ps early" \
  $corner $register_count $late $early]

# PORT DELAYS
# An input delay counts from the external launch edge and an output delay up to the
# external capture edge. Both edges sit at the mean register clock, so the insertion
# delay is added on inputs and taken off outputs. The reference register of the block's
# constraints gives its late arrival to input -max and output -min and its early arrival
# to the other two, and the numbers follow it.
set shift [dict create set_input_delay [dict create max $late min $early] \
  set_output_delay [dict create max [expr {-$early}] min [expr {-$late}]]]

proc port_delays {command variable clock shift} {
  set pattern [format {^(set_input_delay|set_output_delay) \{\*\}\$%s( -(max|min))? ([-0-9.]+) (.+)$} $variable]
  if {![regexp $pattern $command -> name -> side budget objects]} {
    error "cannot rewrite '$command' on the ports"
  }
  set sides [expr {$side eq "" ? {max min} : [list $side]}]
  lmap side $sides {
    format "%s -clock %s -%s %.1f %s" $name $clock $side [expr {$budget + [dict get $shift $name $side]}] $objects
  }
}

set header [format {# PORT CLOCK
# The port budgets count from the mean clock arrival at the registers, which lies
# %.1f ps (late) and %.1f ps (early) after an ideal edge at %s at %s on the final layout.
# The delays below carry it, late on input -max and output -min, early on the others.
# The clock tree is inside the macro, so the clock is propagated.
set_propagated_clock [get_clocks %s]} $late $early $clock $corner $clock]

# PERIOD
# The block's constraints take the grade's period from the environment. The hand-off
# file carries the number instead, so the chip needs no such variable.
set period $::env(FUNC_PERIOD)
set period_lines [list {set func_period $::env(FUNC_PERIOD)}]

set output {}
set delay_count 0
foreach paragraph $paragraphs {
  set paragraph [lmap line $paragraph {
    set text [string trim $line]
    if {$text in $period_lines || [string match #*FUNC_PERIOD* $text]} { continue }
    string map [list {$func_period} $period] $line
  }]
  set commands [commands_of $paragraph]
  if {[lsearch -regexp $commands {at_mean_arrival|^source }] >= 0} {
    if {[lsearch -regexp $commands {^(?!source /opt/signoff/sdc\.tcl$|set \w+ \[at_mean_arrival \w+\]$)}] >= 0} {
      error "$views_sdc: the port clock paragraph holds more than its helper and clock"
    }
    lappend output $header
    continue
  }
  set lines {}
  foreach line $paragraph {
    set command [string trim $line]
    if {[string match #* $command]} {
      lappend lines $line
    } elseif {[string first "\$$outside" $command] >= 0} {
      set rewritten [port_delays $command $outside $clock $shift]
      lappend lines {*}$rewritten
      incr delay_count [llength $rewritten]
    } elseif {[regexp {get_(pins|cells|nets)\M} $command]} {
      error "$views_sdc: '$command' names objects inside the block"
    } else {
      lappend lines $line
    }
  }
  lappend output [join $lines \n]
}
if {$delay_count == 0} { error "$views_sdc: no port delay to rewrite" }
if {[string first {$func_period} [join $output]] >= 0 || [string first {::env} [join $output]] >= 0} {
  error "$views_sdc: a period variable is left in the hand-off file"
}

set file [open $handoff_file w]
puts $file [join $output \n\n]
close $file
puts "handoff $corner: $delay_count port delays written to $handoff_file"
