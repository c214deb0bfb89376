source [file join [file dirname [info script]] load.tcl]

set start_dir $::env(XSA_ECO_START)
set start_def $start_dir/${design}_final.def
set reports $pnr_dir/reports
file mkdir $reports

# START CHECK
# The list is written against one layout, so the start's DEF must be the one recorded.
set record_file $::env(XSA_ECO_RECORD)
if {![file readable $record_file]} { error "start record $record_file not found" }
set file [open $record_file]
set recorded [lindex [read $file] 0]
close $file
if {![regexp {^[0-9a-f]{40}$} $recorded]} { error "start record $record_file holds no sha1" }
if {![file readable $start_def]} { error "start DEF $start_def not found" }
set found [lindex [exec sha1sum $start_def] 0]
if {$found ne $recorded} {
  error "start DEF $start_def has sha1 $found, the record $record_file gives $recorded"
}
puts "metal eco: start DEF matches the record ($found)"

# START
set ::clock_tree_built 1
read_libraries $timing_corners
read_db $start_dir/${design}_final.odb
read_constraints
set block [ord::get_db_block]
foreach name $timing_corners {
  read_spef -corner $name $start_dir/${design}_final.spef
}
report_corner_slacks metal_eco_start
set_routing_layers -signal $signal_layers -clock $clock_layers

# SNAPSHOT
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc compare_cells {block before step} {
  set after [cell_states $block]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      set now removed
    } elseif {[dict get $after $name] ne $state} {
      set now [dict get $after $name]
    } else {
      continue
    }
    incr changed
    if {$changed <= 10} { puts "metal eco: $name was $state, is $now" }
  }
  dict for {name state} $after {
    if {[dict exists $before $name]} { continue }
    incr changed
    if {$changed <= 10} { puts "metal eco: $name added as $state" }
  }
  puts "metal eco: [dict size $before] cells before, [dict size $after] $step"
  if {$changed > 0} { error "$changed cells added, removed, resized or moved $step" }
}

# A net's wiring is the sorted list of the boxes of its special wires and of the segments
# and vias of its wire.
proc wiring {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

set cells_before [cell_states $block]
set wiring_before [dict create]
foreach net [$block getNets] {
  dict set wiring_before [$net getName] [wiring $net]
}

# The clock nets are those with a pin that the timer puts on the clock network, from the
# clk port through the tree's buffers and gates to the register and SRAM clock pins.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend clock_pins $pin }
}
set clock_nets [dict create]
foreach net [get_nets -of_objects $clock_pins] {
  dict set clock_nets [get_full_name $net] 1
}
if {![dict exists $clock_nets clk]} { error "the clk port's net is not found on the clock network" }
puts "metal eco: [dict size $clock_nets] clock nets, [llength $clock_pins] clock pins"

# LIST
# Names are taken as the netlist writes them, without the escapes of the database.
set conn_file $::env(XSA_ECO_LIST)
if {![file readable $conn_file]} { error "connection list $conn_file not found" }
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set file [open $conn_file]
set lines [split [read $file] \n]
close $file
global_route -start_incremental
set touched [dict create]
set moved 0
set created 0
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq ""} { continue }
  if {[regexp {^net\s+(\S+)$} $text -> name]} {
    if {[$block findNet $name] ne "NULL"} { error "connection list line $line_number: net $name exists already" }
    odb::dbNet_create $block $name
    incr created
    continue
  }
  if {![regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)$} $text -> inst_name pin_name net_name]} {
    error "connection list line $line_number: cannot read '$line'"
  }
  if {![dict exists $instances $inst_name]} { error "connection list line $line_number: no instance $inst_name" }
  set inst [dict get $instances $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "connection list line $line_number: $inst_name has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "connection list line $line_number: $inst_name/$pin_name is a supply pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "connection list line $line_number: no net $net_name" }
  if {[$net getSigType] in {POWER GROUND}} { error "connection list line $line_number: $net_name is a supply" }
  set old [$iterm getNet]
  if {$old eq $net} { error "connection list line $line_number: $inst_name/$pin_name is on $net_name already" }

  # The spares and their tie nets are dont-touch against the repairs, which the fix lifts.
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0 }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
  incr moved
}
puts "metal eco: $created nets created, $moved pins moved, [dict size $touched] nets touched"
if {$moved == 0} { error "connection list $conn_file moves no pin" }

# DRIVERS
set shorted {}
set undriven {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} { lappend shorted $name }
  if {$drivers == 0 && $loads > 0} { lappend undriven $name }
}
if {[llength $shorted] > 0 || [llength $undriven] > 0} {
  error "after the edits, nets with two drivers: [lsort $shorted]; nets with loads and no driver: [lsort $undriven]"
}
compare_cells $block $cells_before "after the edits"

# ROUTE
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt -or_seed $route_seed -verbose 1
puts "metal eco: the router leaves [drt::detailed_route_num_drvs] violations"
compare_cells $block $cells_before "after routing"

# WIRING CHECK
set rewired {}
set clock_rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  if {$before eq [wiring $net]} { continue }
  lappend rewired $name
  if {[dict exists $clock_nets $name]} { lappend clock_rewired $name }
}
set file [open $reports/metal_eco_rewired.rpt w]
foreach name [lsort $rewired] { puts $file $name }
close $file
set outside [lmap name $rewired { expr {[dict exists $touched $name] ? [continue] : $name} }]
puts "metal eco: [llength $rewired] nets rewired, [llength $outside] of them outside the list, [llength $clock_rewired] clock nets"
if {[llength $outside] > 0} { puts "metal eco: rewired outside the list: [lrange [lsort $outside] 0 9]" }
if {[llength $clock_rewired] > 0} {
  error "clock nets rewired: [lrange [lsort $clock_rewired] 0 9]"
}

# CHECKS
set antenna_nets [check_antennas -report_file $reports/metal_eco_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }
check_placement -verbose
check_supplies
set wiring_faults [check_wiring]
if {$wiring_faults > 0} { error "check_wiring finds $wiring_faults opens, dead ends or rings" }
detailed_route -check_only -output_drc $reports/metal_eco_check.rpt

# The router leaves markers at supplies, fill and blockages out of its count, so
# check_drc lists every marker, and the stage stops on any.
drt::check_drc -output_file $reports/metal_eco_check_drc.rpt
set file [open $reports/metal_eco_check_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "check_drc: $markers markers"
if {$markers > 0} { error "check_drc finds $markers markers after the ECO" }

# OUTPUTS
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_master] $pnr_dir/${design}_final.v
file copy -force $start_dir/${design}_scan_chains.txt $pnr_dir/${design}_scan_chains.txt

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${design}_final.spef
foreach name $timing_corners {
  read_spef -corner $name $pnr_dir/${design}_final.spef
}
report_stage metal_eco
