source [file join [file dirname [info script]] load.tcl]

open_stage global_place
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# CLOCK GATES
# Each flop is traced up its clock net to the port, through any buffer, so that it is
# known by the gates above it. The first gate below the port is its branch, the last its
# group, and a flop on the free clock has the port for both.
proc gate_path {inst} {
  global block
  set clock_net [[$block findBTerm clk] getNet]
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne $clock_net} {
    if {$net eq "NULL"} { error "[$inst getName] has a clock pin that no gate or port drives" }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set path [linsert $path 0 [$cell getName]]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] comes from $master [$cell getName]"
    }
  }
  if {[llength $path] == 0} { return {clk clk} }
  return [list [lindex $path 0] [lindex $path end]]
}

# One serpentine runs through bands of the core, and a point is known by its place on it.
set band [expr {round($scan_band_height * $dbu)}]
set die_width [[$block getDieArea] dx]
proc serpentine {x y} {
  global band die_width
  set row [expr {int($y) / $band}]
  return [expr {$row * 2 * $die_width + ($row % 2 ? $die_width - int($x) : int($x))}]
}

# SELF-TEST
# One functional flop takes a spare tie cell on its clock pin, and the stitch must refuse it.
set selftest [info exists ::env(XSA_STITCH_SELFTEST)]
if {$selftest} {
  set victim [$block findInst ${instance_prefix}u_ingress.pending_q\$_DFFE_PP_]
  set tie_name [lindex [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
    ${spare_prefix}_*_tie0]] 0]
  set tie_net [[[$block findInst $tie_name] findITerm L] getNet]
  set clock_pin [$victim findITerm CLK]
  $clock_pin disconnect
  $tie_net setDoNotTouch 0
  $clock_pin connect $tie_net
  puts "self-test: [$victim getName] now clocked by [$tie_net getName]"
}

# Spare flops stay out of the chains. They are clocked, but join the design only by a fix
# in metal.
set flops {}
set branch_sums [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
  if {[string match ${spare_prefix}_* [$inst getName]]} { incr spare_flops; continue }
  lassign [$inst getLocation] x y
  lassign [gate_path $inst] branch group
  lappend flops [list $inst $branch $group [serpentine $x $y]]
  dict lappend branch_sums $branch [list $x $y]
}
set count [llength $flops]
puts "scan stitch: $spare_flops spare flops left out"
if {$count < $scan_chain_count} { error "only $count scan flops" }

# FLOPS BY GATE
# Each gate's flops are kept together and the gates of a branch follow each other,
# because a hop across gates sees the derates on a long uncommon clock path. In run r08
# such hops took hold buffers at 85% of branch crossings and 17% of gate crossings, and
# hops within a gate almost never. Which side of a crossing is clocked later is left to
# the tree builder, so gates and branches are ordered by place alone.
set branch_keys [dict create]
dict for {branch points} $branch_sums {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set branch_keys $branch [serpentine [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set order {}
foreach flop $flops {
  lassign $flop inst branch group flop_key
  if {$group eq "clk"} {
    set group_key $flop_key
  } else {
    lassign [[$block findInst $group] getLocation] gx gy
    set group_key [serpentine $gx $gy]
  }
  lappend order [list [dict get $branch_keys $branch] $branch $group_key $group $flop_key $inst]
}
foreach index {4 3 2 1 0} {
  set order [lsort [expr {$index % 2 ? "-ascii" : "-integer"}] -index $index $order]
}
set flops [lmap entry $order {lindex $entry 5}]
set group_of [dict create]
set branch_of [dict create]
foreach entry $order {
  dict set group_of [lindex $entry 5] [lindex $entry 3]
  dict set branch_of [lindex $entry 5] [lindex $entry 1]
}
puts "scan stitch: $count flops behind [llength [lsort -unique [dict values $group_of]]] gates in\
  [dict size $branch_keys] branches"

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
set group_hops 0
set branch_hops 0
set hop_length 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source [port_net "scan_in\[$chain\]"]
  set previous {}
  foreach flop $members {
    if {$previous ne {}} {
      if {[dict get $branch_of $flop] ne [dict get $branch_of $previous]} {
        incr branch_hops
      } elseif {[dict get $group_of $flop] ne [dict get $group_of $previous]} {
        incr group_hops
      }
      lassign [$flop getLocation] x y
      lassign [$previous getLocation] px py
      set hop_length [expr {$hop_length + abs($x - $px) + abs($y - $py)}]
    }
    set previous $flop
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
puts [format "scan stitch: %d hops between gates of one branch, %d between branches, %.0f um of hops" \
  $group_hops $branch_hops [expr {$hop_length / double($dbu)}]]
foreach members $chains {
  if {[is_sync [lindex $members end]]} { error "a chain ends on a synchronizer flop" }
}

global_connect
require_constrained
if {$selftest} { error "self-test: the stitch took a flop whose clock is tied low" }
save_stage scan_stitch
