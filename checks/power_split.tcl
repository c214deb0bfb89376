source [file join [file dirname [info script]] load_design.tcl]

set scope [require_env XSA_VCD_SCOPE]
set vcd_file [require_file [require_env XSA_VCD]]
set window_file [require_file [require_env XSA_POWER_WINDOW]]
set split_file [require_env XSA_POWER_SPLIT]
set run sustained
if {[info exists ::env(XSA_POWER_RUN)] && $::env(XSA_POWER_RUN) ne ""} { set run $::env(XSA_POWER_RUN) }
set tolerance 1e-3  ;# of the standard-cell total
set top_count 30

# UNITS
# A lane's own cells (query registers, its clock gate) form the lane's query unit. A top
# that wraps the base names its instance, which the names lose first.
set lanes 2
if {[info exists ::env(XSA_LANES)] && $::env(XSA_LANES) ne ""} { set lanes $::env(XSA_LANES) }
set wrapper ""
if {[info exists ::env(XSA_WRAPPER)] && $::env(XSA_WRAPPER) ne ""} { set wrapper $::env(XSA_WRAPPER). }
set units {ingress sequencer kv_bcast}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach part {score softmax accum query} { lappend units "lane$lane $part" }
}
lappend units normalizer egress top spares
set classes {tree gate reg_clock reg_data logic hold_scan hold_func repair spare}

proc unit_of_name {name} {
  global wrapper
  if {$wrapper ne "" && [string first $wrapper $name] == 0} { set name [string range $name [string length $wrapper] end] }
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_(score|softmax|accum)\.} $name -> lane part]} {
    return "lane$lane $part"
  }
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.} $name -> lane]} { return "lane$lane query" }
  foreach {prefix unit} {u_ingress. ingress u_sequencer. sequencer u_kv_bcast. kv_bcast \
      u_normalizer. normalizer u_egress. egress u_reset_sync. top u_spare_ spares} {
    if {[string match $prefix* $name]} { return $unit }
  }
  return ""
}

# Loads in several parts of one lane give the lane's query unit, loads in several units give top.
proc merged_unit {found} {
  set found [lsort -unique $found]
  if {[llength $found] == 1} { return [lindex $found 0] }
  set lanes [lsort -unique [lmap unit $found { lindex $unit 0 }]]
  if {[llength $lanes] == 1 && [string match lane* $lanes]} { return "$lanes query" }
  return top
}

proc plain {name} { string map {\\ {}} $name }

# CELLS BY NAME
set block [ord::get_db_block]
set lib_known [dict create]
array set unit_of {}
array set class_of {}
array set odb_of {}
set unclassed {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  set odb_of($name) $inst
  set unit_of($name) [unit_of_name $name]
  if {![dict exists $lib_known $master_name]} {
    dict set lib_known $master_name [expr {[llength [get_lib_cells -quiet */$master_name]] > 0}]
  }
  set type [$master getType]
  if {$unit_of($name) eq "spares"} {
    set class_of($name) spare
  } elseif {$type eq "BLOCK"} {
    set class_of($name) macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    set class_of($name) physical
  } elseif {![dict get $lib_known $master_name]} {
    lappend unclassed "$name ($master_name, no Liberty view)"
  } elseif {[string match ICG* $master_name]} {
    set class_of($name) gate
  } elseif {[regexp {^(clkbuf_|sram_clock_)} $name]} {
    set class_of($name) tree
  } elseif {[regexp {^(SDFH|SDFL|DFFH|DFFL)} $master_name]} {
    set class_of($name) register
  } elseif {[regexp {^(DHL|DLL|ASYNC|SDF|DFF)} $master_name]} {
    lappend unclassed "$name ($master_name, storage that is no register)"
  } elseif {[regexp {^hold\d+$} $name]} {
    set class_of($name) hold
  } elseif {[regexp {^(rebuffer|load_slew|port_buffer|split|wire|max_length)\d+$} $name]} {
    set class_of($name) repair
  } else {
    set class_of($name) logic
  }
}
if {[llength $unclassed] > 0} {
  foreach cell [lrange $unclassed 0 19] { puts "power_split: no class for $cell" }
  error "[llength $unclassed] cells fall in no class"
}

# INSERTED CELLS
# Cells that the flow added at top level take the unit of what they drive,
# then that of their driven net's name, then that of what drives them.
proc neighbour_units {inst side} {
  global unit_of
  set found {}
  set open 0
  foreach iterm [$inst getITerms] {
    if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      if {$side eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} { continue }
      set unit $unit_of([plain [[$other getInst] getName]])
      if {$unit eq ""} { incr open } else { lappend found $unit }
    }
  }
  return [list $found $open]
}

set pending {}
foreach name [array names unit_of] {
  if {$unit_of($name) eq "" && $class_of($name) ni {physical macro}} { lappend pending $name }
}
set inserted [llength $pending]
foreach rule {loads_all net_name loads drivers} {
  set changed 1
  while {$changed && [llength $pending] > 0} {
    set changed 0
    set left {}
    foreach name $pending {
      set inst $odb_of($name)
      set unit ""
      switch $rule {
        loads_all - loads {
          lassign [neighbour_units $inst loads] found open
          if {[llength $found] > 0 && ($rule eq "loads" || $open == 0)} { set unit [merged_unit $found] }
        }
        net_name {
          set found {}
          foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set from_net [unit_of_name [plain [[$iterm getNet] getName]]]
            if {$from_net ne ""} { lappend found $from_net }
          }
          if {[llength $found] > 0} { set unit [merged_unit $found] }
        }
        drivers {
          lassign [neighbour_units $inst drivers] found open
          if {[llength $found] > 0} { set unit [merged_unit $found] }
        }
      }
      if {$unit eq ""} {
        lappend left $name
      } else {
        set unit_of($name) $unit
        set changed 1
      }
    }
    set pending $left
  }
}
foreach name $pending { set unit_of($name) top }
puts [format "inserted or unnamed cells: %d, mapped to a unit %d, left in top %d" $inserted \
  [expr {$inserted - [llength $pending]}] [llength $pending]]

# Hold buffers that end at a scan input toggle with the flop before them in the chain.
proc hold_ends_at_scan {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isInputSignal]} { continue }
      set load [$other getInst]
      if {[[$other getMTerm] getName] eq "SI"} { return 1 }
      if {$depth < 20 && [regexp {^hold\d+$} [plain [$load getName]]] && [hold_ends_at_scan $load [incr depth]]} {
        return 1
      }
    }
  }
  return 0
}

set registers {}
foreach name [array names class_of] {
  switch $class_of($name) {
    hold { set class_of($name) [expr {[hold_ends_at_scan $odb_of($name) 0] ? "hold_scan" : "hold_func"}] }
    register { lappend registers $name }
  }
}
foreach name [array names unit_of] {
  if {$unit_of($name) ni $units && $class_of($name) ni {physical macro}} {
    error "$name falls in no unit ($unit_of($name))"
  }
}

# ACTIVITY
# The dump must span exactly the measured window, which a cut or truncated dump does not.
proc dump_span {file} {
  set channel [open $file r]
  set scale ""
  set first ""
  while {[gets $channel line] >= 0} {
    if {$scale eq "" && [regexp {^\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
    }
    if {[regexp {^#(\d+)} $line -> first]} { break }
  }
  # A time stamp of the sustained run carries some 250 kB of changes, so the tail is read in growing steps.
  set stamps {}
  foreach step {1 8 64} {
    seek $channel [expr {max(0, [file size $file] - $step * 1048576)}]
    set stamps [regexp -all -inline -line {^#(\d+)\s*$} [read $channel]]
    if {[llength $stamps] > 0} { break }
  }
  close $channel
  if {$scale eq "" || $first eq "" || [llength $stamps] == 0} { error "$file: no timescale or no time stamps" }
  return [list [expr {$first * $scale}] [expr {[lindex $stamps end] * $scale}]]
}

lassign [split [string trim [read [set channel [open $window_file]]]]] window_start window_end
close $channel
lassign [dump_span $vcd_file] dump_start dump_end
if {round($dump_start) != $window_start * 1000 || round($dump_end) != $window_end * 1000} {
  error [format "%s spans %.0f to %.0f ns, not the window %s to %s ns" $vcd_file \
    [expr {$dump_start / 1000}] [expr {$dump_end / 1000}] $window_start $window_end]
}

load_parasitics
lassign [read_activity $run $vcd_file $scope] annotated pins
puts [format "%s: %d pins from %s, window %s to %s ns" $run $annotated [file tail $vcd_file] $window_start $window_end]
set groups [power_groups $run]
set reported_cells [expr {[dict get $groups Sequential total] + [dict get $groups Combinational total] \
  + [dict get $groups Clock total]}]
set reported_macros [dict get $groups Macro total]
puts [captured report_power]

# POWER BY CELL
proc instance_rows {cells} {
  set rows [dict create]
  foreach line [split [captured {report_power -instances $cells -digits 12}] \n] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$} $line \
        -> internal switching leakage total name]} {
      dict set rows [plain $name] [list $internal $switching $leakage]
    }
  }
  return $rows
}

# Names with brackets are patterns to the timer, so cells are taken by object.
array set sta_of {}
foreach cell [get_cells *] { set sta_of([get_full_name $cell]) $cell }
set rows [instance_rows [lmap name [array names sta_of] { set sta_of($name) }]]
if {[dict size $rows] != [array size class_of]} {
  error "report_power gave [dict size $rows] rows for [array size class_of] cells"
}

# Register clock pins
# The timer gives no power per pin, so the flops are reported again with their
# data, scan and output pins at zero activity and their own duty. What remains
# of their internal power is that of the clock pin.
# Every duty is read before the first pin is set, since a change of activity
# has the timer propagate them anew at the next read.
set held_pins {}
foreach name $registers {
  foreach pin [get_pins -of_objects $sta_of($name)] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { continue }
    lappend held_pins $pin [lindex [get_property $pin activity] 1]
  }
}
puts "register pins held: [expr {[llength $held_pins] / 2}]"
foreach {pin duty} $held_pins { set_power_activity -pins $pin -activity 0 -duty $duty }
set clock_rows [instance_rows [lmap name $registers { set sta_of($name) }]]

# TABLE
set split [dict create]
foreach unit $units { foreach class $classes { dict set split $unit $class 0.0 } }
set macro_sum 0.0
set physical_sum 0.0
foreach name [dict keys $rows] {
  if {![info exists class_of($name)]} { error "report_power names $name, which the database lacks" }
  lassign [dict get $rows $name] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  set class $class_of($name)
  switch $class {
    macro { set macro_sum [expr {$macro_sum + $total}]; continue }
    physical { set physical_sum [expr {$physical_sum + abs($total)}]; continue }
    register {
      set clock_pin [lindex [dict get $clock_rows $name] 0]
      dict set split $unit_of($name) reg_clock [expr {[dict get $split $unit_of($name) reg_clock] + $clock_pin}]
      set class reg_data
      set total [expr {$total - $clock_pin}]
    }
  }
  dict set split $unit_of($name) $class [expr {[dict get $split $unit_of($name) $class] + $total}]
}
if {$physical_sum > 0} { error "physical cells report [expr {$physical_sum * 1e3}] mW" }

set split_sum 0.0
set class_sums [dict create]
foreach class $classes {
  dict set class_sums $class 0.0
  foreach unit $units {
    set value [dict get $split $unit $class]
    dict set class_sums $class [expr {[dict get $class_sums $class] + $value}]
    set split_sum [expr {$split_sum + $value}]
  }
}
set difference [expr {abs($split_sum - $reported_cells) / $reported_cells}]

set lines {}
lappend lines [format "run %s, period %s ps, corner %s, layout %s" $run [get_property [get_clocks clk] period] \
  $corner $db_file]
lappend lines [format "activity %s, %d pins" $vcd_file $annotated]
lappend lines [format "standard cells: split %.4f mW, report_power %.4f mW (difference %.4f%%)" \
  [expr {$split_sum * 1e3}] [expr {$reported_cells * 1e3}] [expr {100 * $difference}]]
lappend lines [format "SRAM macros: %.4f mW (report_power %.4f mW), left out" [expr {$macro_sum * 1e3}] \
  [expr {$reported_macros * 1e3}]]
lappend lines [format "clock-network classes %.4f mW, report_power Clock group %.4f mW" \
  [expr {([dict get $class_sums tree] + [dict get $class_sums gate]) * 1e3}] \
  [expr {[dict get $groups Clock total] * 1e3}]]
lappend lines ""
set header [format "%-15s" "mW"]
foreach class $classes { append header [format " %9s" $class] }
append header [format " %9s %6s" total share]
lappend lines $header
foreach unit $units {
  set line [format "%-15s" $unit]
  set unit_sum 0.0
  foreach class $classes {
    set value [dict get $split $unit $class]
    set unit_sum [expr {$unit_sum + $value}]
    append line [format " %9.3f" [expr {$value * 1e3}]]
  }
  append line [format " %9.3f %5.1f%%" [expr {$unit_sum * 1e3}] [expr {100 * $unit_sum / $split_sum}]]
  lappend lines $line
}
set line [format "%-15s" total]
set shares [format "%-15s" share]
foreach class $classes {
  append line [format " %9.3f" [expr {[dict get $class_sums $class] * 1e3}]]
  append shares [format " %8.1f%%" [expr {100 * [dict get $class_sums $class] / $split_sum}]]
}
append line [format " %9.3f %5.1f%%" [expr {$split_sum * 1e3}] 100.0]
lappend lines $line $shares

# REGISTER GROUPS
# A group is a register of the RTL, its flops' names without the bit index.
set register_groups [dict create]
foreach name $registers {
  regsub {\$.*$} $name {} group
  regsub {\[\d+\]$} $group {[*]} group
  lassign [dict get $rows $name] internal switching leakage
  set clock_pin [lindex [dict get $clock_rows $name] 0]
  if {![dict exists $register_groups $group]} { dict set register_groups $group {0 0.0 0.0} }
  lassign [dict get $register_groups $group] bits clock_sum data_sum
  dict set register_groups $group [list [incr bits] [expr {$clock_sum + $clock_pin}] \
    [expr {$data_sum + $internal + $switching + $leakage - $clock_pin}]]
}
set ranked {}
dict for {group values} $register_groups {
  lassign $values bits clock_sum data_sum
  lappend ranked [list $group $bits $clock_sum $data_sum [expr {$clock_sum + $data_sum}]]
}
lappend lines "" "register groups (bits, mW clock pin, data, total, unit)"
foreach entry [lrange [lsort -real -decreasing -index 4 $ranked] 0 [expr {$top_count - 1}]] {
  lassign $entry group bits clock_sum data_sum total
  lappend lines [format "%5d %8.4f %8.4f %8.4f  %-14s %s" $bits [expr {$clock_sum * 1e3}] [expr {$data_sum * 1e3}] \
    [expr {$total * 1e3}] [unit_of_name $group] $group]
}

# HIGHEST CELLS AND NETS
# A cell's switching power is that of the nets it drives.
set standard {}
dict for {name values} $rows {
  if {$class_of($name) in {macro physical}} { continue }
  lassign $values internal switching leakage
  lappend standard [list $name [expr {$internal + $switching + $leakage}] $switching]
}
lappend lines "" "highest cells (mW total, unit, class, cell)"
foreach entry [lrange [lsort -real -decreasing -index 1 $standard] 0 [expr {$top_count - 1}]] {
  lassign $entry name total
  lappend lines [format "%8.4f  %-14s %-9s %s %s" [expr {$total * 1e3}] $unit_of($name) $class_of($name) \
    [[$odb_of($name) getMaster] getName] $name]
}
lappend lines "" "highest nets (mW switching, fanout, unit of driver, net)"
foreach entry [lrange [lsort -real -decreasing -index 2 $standard] 0 [expr {$top_count - 1}]] {
  lassign $entry name total switching
  set nets {}
  set fanout 0
  foreach iterm [$odb_of($name) getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    lappend nets [plain [[$iterm getNet] getName]]
    incr fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  }
  lappend lines [format "%8.4f  %5d %-14s %s" [expr {$switching * 1e3}] $fanout $unit_of($name) [join $nets ,]]
}

set text [join $lines \n]
puts $text
set channel [open $split_file.tmp w]
puts $channel $text
close $channel
file rename -force $split_file.tmp $split_file

if {$difference > $tolerance} {
  puts [format "power_split: FAIL the split adds up to %.4f mW, report_power gives %.4f mW" \
    [expr {$split_sum * 1e3}] [expr {$reported_cells * 1e3}]]
  exit 1
}
puts "power_split: PASS"
