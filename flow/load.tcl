source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $pnr_dir

proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs sram_lef lib_dir corner vt_flavors sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  if {[llength $corners] == 0} {
    foreach vt $vt_flavors {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
      }
    }
    read_liberty $sram_lib
    return
  }
  # The SRAM has one view, so every corner reads the same file.
  define_corners {*}$corners
  foreach name $corners {
    foreach vt $vt_flavors {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${name}_nldm_2*.lib*]] {
        read_liberty -corner $name $lib
      }
    }
    read_liberty -corner $name $sram_lib
  }
}

# Every object query in the SDC must match something. OpenSTA only warns on
# an empty match, so the queries are wrapped while the file is read.
proc read_constraints {} {
  global sdc_file platform_dir dont_use_cells
  if {![file exists $sdc_file]} { error "constraints $sdc_file not found" }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} { error $message }
  # Re-creating the clock makes it ideal again, so a built tree is propagated here.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

# The spare cells are left out of the count, since their inputs are tied low until a fix
# in metal uses them. Any other pin that check_setup lists fails.
proc require_constrained {} {
  global pnr_dir spare_prefix
  file mkdir $pnr_dir/reports
  set report $pnr_dir/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set faults 0
  set spares 0
  set message {}
  set listed 0
  foreach line [concat $lines [list {}]] {
    if {[regexp {^\s+(\S+)} $line -> object]} {
      incr listed
      if {[string match ${spare_prefix}_* $object]} { incr spares } else { incr faults }
      continue
    }
    if {$message ne {} && $listed == 0} {
      puts "check_setup: $message (no pins listed)"
      incr faults
    }
    set message [string trim $line]
    set listed 0
  }
  puts "check_setup: $spares spare flip-flop pins left out, $faults other findings"
  if {$faults > 0} {
    puts [join $lines "\n"]
    error "check_setup: the constraints leave endpoints untimed"
  }
}

proc open_stage {name {corners {}}} {
  global pnr_dir design
  read_libraries $corners
  read_db $pnr_dir/${design}_$name.odb
  read_constraints
}

proc save_stage {name} {
  global pnr_dir design
  write_db $pnr_dir/${design}_$name.odb
  write_def $pnr_dir/${design}_$name.def
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      if {[$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$loose > 0} { error "$loose supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "power grid of $net: $message"
    }
  }
}

proc report_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * 1e-3 * [$core dy] * 1e-3}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} { continue }
    set used [expr {$used + [$master getWidth] * 1e-3 * [$master getHeight] * 1e-3}]
  }
  puts [format "%s: utilization %.1f%% (%.0f of %.0f um2)" $stage [expr {100.0 * $used / $core_area}] $used $core_area]
}

proc report_corner_slacks {stage} {
  global timing_corners
  foreach name $timing_corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
}

proc report_stage {stage} {
  global pnr_dir timing_corners
  set reports $pnr_dir/reports
  file mkdir $reports
  report_corner_slacks $stage
  foreach name $timing_corners {
    set tag [string tolower $name]
    report_checks -scenes $name -path_delay max -group_path_count 20 -format end > $reports/${stage}_${tag}_setup_ends.rpt
    report_checks -scenes $name -path_delay min -group_path_count 20 -format end > $reports/${stage}_${tag}_hold_ends.rpt
    report_checks -scenes $name -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 \
      > $reports/${stage}_${tag}_setup_paths.rpt
    report_checks -scenes $name -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 \
      > $reports/${stage}_${tag}_hold_paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  set file [open $reports/${stage}_electrical.rpt]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "$stage: $violations slew, cap or fanout violations"
  report_design_area
  report_utilization $stage
  puts "$stage: [llength [[ord::get_db_block] getInsts]] instances"
}

# The timer gives one late and one early arrival a pin, the slow corner's with the late
# derate and the fast corner's with the early one.
proc report_register_clocks {stage} {
  global sram_master spare_prefix
  set late {}
  set early {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
      set pin [get_pins [$inst getName]/clk]
      puts [format "%s: SRAM %s clock at %.1f ps late, %.1f ps early" $stage [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    if {[string match ${spare_prefix}_* [$inst getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/CLK]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach side {late early} {
    set values [lsort -real [set $side]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%s: %d registers, %s clock arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $stage \
      [llength $values] $side [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
