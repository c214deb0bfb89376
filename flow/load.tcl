source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $pnr_dir

proc read_libraries {} {
  global tech_lef cell_lefs sram_lef lib_dir corner vt_flavors sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  foreach vt $vt_flavors {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $sram_lib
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
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
    error "check_setup: the constraints leave endpoints untimed"
  }
}

proc open_stage {name} {
  global pnr_dir design
  read_libraries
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
