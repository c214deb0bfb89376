proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

set platform_dir /opt/orfs/flow/platforms/asap7
set spare_pattern u_spare_*  ;# spare cells, inputs tied low until a fix in metal
set spare_tie_pattern u_spare_*_tie*_low  ;# the tie nets of the spare clusters
set lib_dir $platform_dir/lib/NLDM
set db_file [require_file [require_env XSA_DB]]
set corner [require_env XSA_CORNER]
set spef_file ""
if {[info exists ::env(XSA_SPEF)] && $::env(XSA_SPEF) ne ""} { set spef_file [require_file $::env(XSA_SPEF)] }

# LIBRARIES
# The database carries the technology and cell LEFs, so only Liberty is read.
set liberty_files {}
foreach vt {LVT SLVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
  if {[llength $libs] != 5} { error "found [llength $libs] $vt libraries at $corner, 5 expected" }
  lappend liberty_files {*}$libs
}
lappend liberty_files [require_file $lib_dir/fakeram7_64x256.lib]
foreach lib $liberty_files { read_liberty $lib }

# DESIGN
read_db $db_file
read_sdc [require_file constraints/xsa_func.sdc]
source $platform_dir/setRC.tcl

proc load_parasitics {{clock_layer M5}} {
  global spef_file
  if {$spef_file ne ""} {
    read_spef $spef_file
    puts "parasitics: $spef_file"
  } else {
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# POWER RUNS
# Every pin must carry its activity from the run, and the clock in the dump
# must have the constrained period, or the window was read wrongly. STA-1452
# is the timer's warning for a clock period that differs from the constraints.
# A dump that spans no time (STA-1450) annotates nothing and leaves the
# activity of the run read before it in place, so each read must itself
# annotate every pin.
proc open_outputs {} {
  global open_output_count
  if {![info exists open_output_count]} {
    set open_output_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} { incr open_output_count }
      }
    }
  }
  return $open_output_count
}

proc read_activity {run file scope} {
  if {[catch {captured {read_vcd -scope $scope $file}} reading]} {
    error "$run: no activity read from $file under $scope ($reading)"
  }
  puts -nonewline $reading
  if {[string first STA-1450 $reading] >= 0} { error "$run: no activity read from $file, which spans no time" }
  if {[string first STA-1452 $reading] >= 0} {
    error "$run: $file: the clock period of the dump differs from the constraints"
  }
  if {![regexp {Annotated (\d+) pin activities} $reading -> read_pins]} {
    error "$run: the reader gave no count of the pins annotated from $file"
  }
  set annotation [captured report_activity_annotation]
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} { error "activity annotation cannot be read" }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    error "$run: no activity read from $file under $scope (annotated no pin)"
  }
  if {$unannotated > 0} { error "$run: $unannotated pins have no activity from $file" }
  set pins [expr {$annotated + $unannotated}]
  # The dump also holds the output pins on no net (the spares' outputs), which the
  # annotation report leaves out.
  if {$read_pins != $pins + [open_outputs]} {
    error "$run: $file gave activity to $read_pins of $pins pins and [open_outputs] open outputs"
  }
  return [list $annotated $pins]
}

# The JSON is flat and read by pattern, because tcllib is not on every tool's path.
proc power_groups {run} {
  set groups [dict create]
  set text [captured {report_power -format json -digits 6}]
  foreach {-> group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $text] {
    foreach {-> part value} [regexp -all -inline {"(\w+)":\s*([-+0-9.eE]+)} $body] {
      dict set groups $group $part $value
    }
  }
  set sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    foreach part {internal switching leakage total} {
      if {![dict exists $groups $group $part]} { error "$run: report_power gave no $part power of $group" }
    }
    set parts [expr {[dict get $groups $group internal] + [dict get $groups $group switching] \
      + [dict get $groups $group leakage]}]
    set total [dict get $groups $group total]
    if {abs($parts - $total) > 1e-3 * $total} { error "$run: the parts of $group add up to $parts W, not $total W" }
    if {$group ne "Total"} { set sum [expr {$sum + $total}] }
  }
  set total [dict get $groups Total total]
  if {abs($sum - $total) > 1e-3 * $total} { error "$run: the power groups add up to $sum W, not $total W" }
  return $groups
}
