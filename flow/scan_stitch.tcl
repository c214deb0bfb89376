source [file join [file dirname [info script]] load.tcl]

open_stage global_place
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# FLOPS BY PLACE
# One serpentine runs through bands of the core; cut into equal runs, it gives each
# chain a compact patch of the die.
set band [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 2}]
set count [llength $flops]
if {$count < $scan_chain_count} { error "only $count scan flops" }

proc is_sync {inst} {
  global sync_pattern
  return [string match $sync_pattern [$inst getName]]
}

# CHAINS
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chain_count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  # A synchronizer flop never ends a chain, since the chain's end drives scan_out.
  set last [expr {[llength $members] - 1}]
  set move $last
  while {$move >= 0 && [is_sync [lindex $members $move]]} { incr move -1 }
  if {$move < 0} { error "chain $chain holds only synchronizer flops" }
  if {$move != $last} {
    set keeper [lindex $members $move]
    set members [lreplace $members $move $move]
    lappend members $keeper
  }
  lappend chains $members
  set start $end
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# SDFH has only QN, so the data inverts at every stage of a chain.
set chain_file [open $pnr_dir/${design}_scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set source [output_net $flop]
  }

  # The RTL ties scan_out low; the tie goes once the chain drives the port.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  set end_net [output_net [lindex $members end]]
  if {[llength [$end_net getBTerms]] > 0} {
    # A QN net that already leaves by a port gets a buffer, so two ports never share a net.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $end_net
    set end_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $end_net
    lassign [[lindex $members end] getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
  }
  $out_term connect $end_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach flop $members { puts $chain_file "  [string map {\\ {}} [$flop getName]]" }
  lappend lengths [llength $members]
}
close $chain_file
puts "scan stitch: $count flops in $scan_chain_count chains of [join $lengths {, }]"
foreach members $chains {
  if {[is_sync [lindex $members end]]} { error "a chain ends on a synchronizer flop" }
}

global_connect
require_constrained
save_stage scan_stitch
