source [file join [file dirname [info script]] load.tcl]

# The netlist, constraints, abstract and chain list hold no delays, so they are written
# from the slow corner's libraries, with the constraints of the Liberty views.
set ::env(SDC_NO_DRIVERS) 1
set sdc_file $views_sdc
file mkdir $views_dir

# The final layout's parasitics are read ahead of the constraints, so that the written
# constraints name the reference register that the extracted clock tree gives.
set ::clock_tree_built 1
read_libraries
read_db $pnr_dir/${design}_final.odb
read_spef $pnr_dir/${design}_final.spef
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set check_dir $views_dir/check
file mkdir $check_dir

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells [concat $filler_cells $tap_master] $views_dir/$design.v
write_sdc $views_dir/$design.sdc

# ABSTRACT
# The abstract blocks every layer in use over the whole die. The chip places its sensors in
# the keep-out, so each database obstruction is cut out of the abstract again where it lies
# in the keep-out, and the keep-out itself on the implant layers, which only cells occupy.
write_abstract_lef -bloat_occupied_layers $check_dir/${design}_uncut.lef

# The keep-out is the one hard placement blockage of full density.
proc keepout_box {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 1} { error "[llength $boxes] hard placement blockages, expected the keep-out alone" }
  return [lindex $boxes 0]
}

set keepout [keepout_box $block]
lassign $keepout kx1 ky1 kx2 ky2
set cuts [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x1 [expr {max([$box xMin], $kx1)}]
  set y1 [expr {max([$box yMin], $ky1)}]
  set x2 [expr {min([$box xMax], $kx2)}]
  set y2 [expr {min([$box yMax], $ky2)}]
  if {$x1 < $x2 && $y1 < $y2} { dict lappend cuts [[$box getTechLayer] getName] [list $x1 $y1 $x2 $y2] }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} { dict lappend cuts [$layer getName] $keepout }
}
foreach name $keepout_layers {
  if {![dict exists $cuts $name] || [lsearch -exact [dict get $cuts $name] $keepout] < 0} {
    error "no obstruction covers the keep-out on $name"
  }
}

proc cut_box {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $box] }
  set pieces {}
  if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  return $pieces
}

# LEF coordinates count from the die's lower left corner, in microns.
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set digits [expr {int(ceil(log10($dbu)))}]
set file [open $check_dir/${design}_uncut.lef]
set lines [split [read $file] \n]
close $file
set output {}
set in_obstructions 0
set layer ""
set cut_count 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
  if {!$in_obstructions || ![dict exists $cuts $layer]
      || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    lappend output $line
    continue
  }
  set boxes [list [list [expr {round($x1 * $dbu) + $origin_x}] [expr {round($y1 * $dbu) + $origin_y}] \
                        [expr {round($x2 * $dbu) + $origin_x}] [expr {round($y2 * $dbu) + $origin_y}]]]
  foreach cut [dict get $cuts $layer] {
    set boxes [concat {*}[lmap box $boxes { cut_box $box $cut }]]
  }
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    lappend output [format "%sRECT  %.*f %.*f %.*f %.*f ;" $indent \
      $digits [expr {double($bx1 - $origin_x) / $dbu}] $digits [expr {double($by1 - $origin_y) / $dbu}] \
      $digits [expr {double($bx2 - $origin_x) / $dbu}] $digits [expr {double($by2 - $origin_y) / $dbu}]]
  }
  incr cut_count
}
if {$in_obstructions} { error "the abstract's OBS section has no END" }
set file [open $views_dir/$design.lef w]
puts -nonewline $file [join $output \n]
close $file
dict for {name boxes} $cuts {
  foreach box $boxes {
    puts [format "abstract: %s open over %.3f %.3f %.3f %.3f" $name {*}[lmap value $box { expr {double($value) / $dbu} }]]
  }
}
puts "abstract: $cut_count obstruction rectangles cut"

# SCAN CHAINS
# The view follows each chain of the layout's chain file through the final database, so that
# a repair buffer or inverter between two stages is counted. SDFH has only QN, so the data
# inverts at every stage, and the polarity is given at each flop's SI against scan_in.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  error "net [$net getName] has no driver"
}

# Walks back from a net to the register or port that drives it, through buffers and
# inverters, and gives the driver with the number of inversions on the way.
proc trace_back {net} {
  global scan_buffers scan_inverters
  set inversions 0
  while {1} {
    if {$net eq "NULL"} { error "an open scan connection" }
    set driver [driver_of $net]
    if {[string match *BTerm [$driver getTypeName]]} { return [list port [$driver getName] $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      incr scan_buffers
    } elseif {[regexp {^(CK)?INV} $master]} {
      incr scan_inverters
      incr inversions
    } else {
      return [list inst [$inst getName] $inversions [[$driver getMTerm] getName]]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend input $iterm }
    }
    if {[llength $input] != 1} { error "$master [$inst getName] on a scan path has [llength $input] inputs" }
    set net [[lindex $input 0] getNet]
  }
}

# Spare flops are in no chain, since their D and SI are tied low until a fix in metal.
set flop_by_name [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} { continue }
  if {[string match ${spare_prefix}_* [$inst getName]]} { incr spare_flops; continue }
  dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
}
set file [open $pnr_dir/${design}_scan_chains.txt]
set chain_lines [split [string trim [read $file]] \n]
close $file
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
    lappend chains [list $chain $scan_in $scan_out $length {}]
    continue
  }
  if {[llength $chains] == 0 || ![regexp {^  (\S+)$} $line -> name]} { error "chain file: cannot read '$line'" }
  set entry [lindex $chains end]
  lset entry 4 [concat [lindex $entry 4] [list $name]]
  lset chains end $entry
}
if {[llength $chains] != $scan_chain_count} { error "chain file: [llength $chains] chains, expected $scan_chain_count" }

set file [open $views_dir/${design}_scan_chains.txt w]
set chained 0
set scan_buffers 0
set scan_inverters 0
foreach entry $chains {
  lassign $entry chain scan_in scan_out length names
  if {[llength $names] != $length} { error "chain $chain: [llength $names] flops listed, $length given" }
  set inversions 0
  set source [list port $scan_in]
  set stages {}
  set stage 0
  foreach name $names {
    incr stage
    if {![dict exists $flop_by_name $name]} { error "chain $chain: no scan flop $name in the database" }
    set flop [dict get $flop_by_name $name]
    set found [trace_back [[$flop findITerm SI] getNet]]
    if {[lrange $found 0 1] ne $source || ([lindex $found 0] eq "inst" && [lindex $found 3] ne "QN")} {
      error "chain $chain stage $stage: SI of $name is driven from $found, expected $source"
    }
    incr inversions [lindex $found 2]
    lappend stages [list $stage $name [expr {$inversions % 2 ? "inverted" : "true"}]]
    incr inversions  ;# the flop's own QN
    set source [list inst [$flop getName]]
  }
  set out_bterm [$block findBTerm $scan_out]
  if {$out_bterm eq "NULL"} { error "no port $scan_out" }
  set found [trace_back [$out_bterm getNet]]
  if {[lrange $found 0 1] ne $source || [lindex $found 3] ne "QN"} {
    error "$scan_out is driven from $found, expected $source"
  }
  incr inversions [lindex $found 2]
  puts $file "chain $chain $scan_in $scan_out $length [expr {$inversions % 2 ? "inverted" : "true"}]"
  foreach stage $stages { puts $file "  [join $stage { }]" }
  incr chained $length
  puts "scan view: chain $chain, $length flops, scan_out [expr {$inversions % 2 ? "inverted" : "true"}]"
}
close $file
puts "scan view: $chained flops, $scan_buffers buffers and $scan_inverters inverters between them,\
  $spare_flops spare flops left out"
if {$chained != [dict size $flop_by_name]} { error "$chained flops in chains, [dict size $flop_by_name] scan flops" }
