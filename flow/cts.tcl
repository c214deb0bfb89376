source [file join [file dirname [info script]] load.tcl]

open_stage placed $timing_corners
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches must meet a buffer or an inverter first: an input on all its
# loads, an output on its driver. Those that meet other logic get a buffer beside the pin.
proc is_repeater {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_repeater $iterm]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_repeater $iterm]} { set bare 1 }
  }
  if {!$bare} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
# Repair would take a port buffer out again where it sees no timing gain, as
# it did on rst_n, so the buffers are kept as placed.
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "port buffers: $port_buffers added"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers. Their clock pins are taken off before the tree and joined to it afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne [[$block findBTerm clk] getNet]} {
    error "[$inst getName] is clocked by [$net getName], not by the free clock"
  }
  lappend srams $inst
  $iterm disconnect
}
puts "clock tree: [llength $srams] SRAM clock pins taken off"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts

# SPARE FLIP-FLOPS
# The spare flip-flops join the rest of their cluster under do-not-touch once the tree
# clocks them, so that no repair resizes, moves or buffers them.
set spare_flops 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match ${spare_prefix}_* [$inst getName]] || $clock_pin eq "NULL"} { continue }
  set net [$clock_pin getNet]
  set drivers {}
  if {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
  }
  if {[llength $drivers] != 1 || ![regexp {^(BUF|INV)} [lindex $drivers 0]]} {
    error "spare [$inst getName] is not clocked by the tree ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
if {$spare_flops == 0} { error "no spare flip-flop named ${spare_prefix}_* on the tree" }
puts "clock tree: $spare_flops spare flip-flops clocked by the tree, now do-not-touch"


# REGISTERS' MEAN ARRIVAL
# The registers' mean arrival is to stay that of release 1.1 (architecture note,
# "Insertion delay"), and the tree comes out some 15 ps earlier or later from one netlist
# to the next. It is set below the root, so that the port's load, and with it the
# ideal-edge figure that the chip balances to, stays one buffer input: each option puts a
# chain of buffers (none at all, too) between the clock pin and the root, and the one
# whose mean lies nearest the targets at this stage is kept. The targets sit above
# release 1.1's figures by what routing and extraction took off in run r19.
set clock_net [[$block findBTerm clk] getNet]
set root [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
if {[llength $root] != 1} { error "the clock port drives [llength $root] cells, the root alone expected" }
set root [lindex $root 0]
proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}
proc register_clock_pins {} {
  global sram_master spare_prefix
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getName] eq $sram_master} { continue }
    if {[string match ${spare_prefix}_* [$inst getName]]} { continue }
    if {[$inst findITerm CLK] eq "NULL"} { continue }
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return $pins
}
set register_pins [register_clock_pins]
# In a session with both corners the timer gives a pin the SS late and the FF early
# arrival, and the FF late arrival is the early one scaled by clock_late_over_early_ff.
set late_over_early $clock_late_over_early_ff
proc register_means {} {
  global register_pins late_over_early
  estimate_parasitics -placement
  return [list [mean [lmap pin $register_pins { get_property $pin arrival_max_rise }]] \
    [expr {$late_over_early * [mean [lmap pin $register_pins { get_property $pin arrival_min_rise }]]}]]
}
# The chain stands at the clock pin, so that the port drives a short net and the chain's
# first buffer drives the wire to the root.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set chain_location [list [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}] \
  [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2.0 / $dbu + 1.0}]]
proc apply_mean_option {chain} {
  global root chain_location block clock_net
  foreach cell $chain {
    set first $root
    foreach inst [$block getInsts] {
      if {[string match clock_delay* [$inst getName]] && [[$inst findITerm A] getNet] eq $clock_net} { set first $inst }
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$first getName]/A] -location $chain_location \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}
set mean_best {}
foreach option $register_mean_options {
  begin_trial
  apply_mean_option $option
  lassign [register_means] reg_ss reg_ff
  end_trial -undo
  set miss [expr {abs($reg_ss - $register_mean_target_ss) + abs($reg_ff - $register_mean_target_ff)}]
  puts [format "registers' mean with %s: SS %.1f ps, FF %.1f ps, %.1f ps off the targets" \
    [expr {$option eq {} ? "the tree as built" : "a chain of $option"}] $reg_ss $reg_ff $miss]
  if {$mean_best eq {} || $miss < [lindex $mean_best 1]} { set mean_best [list $option $miss] }
}
apply_mean_option [lindex $mean_best 0]
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "registers' mean: kept [expr {[lindex $mean_best 0] eq {} ? "the tree as built" : "a chain of [lindex $mean_best 0]"}]"

# SRAM CLOCK BRANCH
# The SRAMs take a branch of their own, designed for its arrival (architecture note,
# "Clock tree"): a buffer beside a net of the free clock's tree taps it, a feed of
# repeaters leads to the middle between the macro rows, and there its last stage drives
# one centre buffer for each row, which drives one leaf buffer beside each of that row's
# SRAM clock pins. The tap and the feed's length set the arrival. The SRAMs and the tree's
# nets are found by query.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend nets {*}[tree_nets $out] }
    }
  }
  return $nets
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_centre_bterm {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Each SRAM pin gets a leaf buffer of its own beside it, 2 um into the core from the pin,
# so that the pin's large load hangs on no wire. Each row's centre stands between the two
# channels' x. One centre for all seven leaves, in release 1.1, drove some 250 um of wire
# and clocked the north row last, 8 ps after the south row at FF.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set leaves {}
foreach inst $srams {
  lassign [pin_centre [$inst findITerm clk]] px py
  set bbox [$inst getBBox]
  # The pin lies on a vertical edge of the macro; its leaf goes beside that edge.
  set lx [expr {abs($px - [$bbox xMin]) < abs($px - [$bbox xMax]) ? $px - 2 * $dbu : $px + 2 * $dbu}]
  set ly [expr {$py > $middle_y ? $py - 2 * $dbu : $py + 2 * $dbu}]
  lappend leaves [list [$inst getName] $lx $ly]
}
set leaf_x [lmap leaf $leaves { lindex $leaf 1 }]
set leaf_y [lmap leaf $leaves { lindex $leaf 2 }]
set branch_x [expr {([tcl::mathfunc::min {*}$leaf_x] + [tcl::mathfunc::max {*}$leaf_x]) / 2.0}]
set branch_y [expr {([tcl::mathfunc::min {*}$leaf_y] + [tcl::mathfunc::max {*}$leaf_y]) / 2.0}]
set south_leaf_y [tcl::mathfunc::max {*}[lmap y $leaf_y { expr {$y < $middle_y ? $y : [continue]} }]]

# Every SRAM pin goes first on the clock root's net; the centres and the leaves are then
# put in. The feed from the tap to the centres comes last.
set clock_net [[$block findBTerm clk] getNet]
foreach inst $srams { [$inst findITerm clk] connect $clock_net }
set north_pins {}
set south_pins {}
foreach leaf $leaves {
  lassign $leaf name lx ly
  if {$ly > $middle_y} { lappend north_pins [get_pins $name/clk] } else { lappend south_pins [get_pins $name/clk] }
}
# The north centre may not stand on the keep-out, whose rows are cut: it goes just above
# it, below the north row. The south centre stands just above the south row's leaves. The
# keep-out is the obstruction on M1.
set keepout_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq {}} { error "no keep-out obstruction on M1" }
lassign $keepout_box kx1 ky1 kx2 ky2
if {$branch_x > $kx1 && $branch_x < $kx2 && $branch_y > $ky1 && $branch_y < $ky2} {
  set centre_y [expr {$ky2 + 2.0 * $dbu}]
} else {
  set centre_y $branch_y
}
set south_centre_y [expr {$south_leaf_y + 4.0 * $dbu}]
lassign $sram_branch_buffers feed_buffer leaf_buffer
set centres {}
foreach pins [list $north_pins $south_pins] y [list $centre_y $south_centre_y] {
  lappend centres [insert_buffer -buffer_cell $feed_buffer -load_pins $pins \
    -location [list [um $branch_x] [um $y]] -buffer_name sram_clock_centre -net_name sram_clock]
  puts [format "SRAM clock branch: centre at %.2f %.2f um for %d leaves" [um $branch_x] [um $y] [llength $pins]]
}
foreach leaf $leaves {
  lassign $leaf name lx ly
  insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins $name/clk] -location [list [um $lx] [um $ly]] \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf
  puts [format "SRAM clock branch: leaf at %.2f %.2f um for %s" [um $lx] [um $ly] $name]
}

# FEED
# The tap's driver gets a buffer beside it, so that the tap net carries no long wire and
# the registers' tree keeps its timing; repeaters then lead along the feed to the middle
# between the centres, one about every sram_feed_step. A repeater more or less moves the
# SRAMs by one stage. The feed runs upright from the tap first, then across, so that it
# stays clear of the macro rows.
proc feed_point {from to along} {
  lassign $from fx fy
  lassign $to tx ty
  set dx [expr {$tx - $fx}]
  set dy [expr {$ty - $fy}]
  if {$along <= abs($dy)} {
    return [list $fx [expr {$fy + ($dy < 0 ? -$along : $along)}]]
  }
  set rest [expr {$along - abs($dy)}]
  return [list [expr {$fx + ($dx < 0 ? -$rest : $rest)}] $ty]
}
proc build_feed {tap_net repeaters} {
  global centres feed_buffer dbu block
  set driver [net_driver $tap_net]
  if {$driver eq {}} {
    lassign [pin_centre_bterm [lindex [$tap_net getBTerms] 0]] dx dy
    # A port's buffer goes two microns inside the die.
    set core [$block getCoreArea]
    set dx [expr {min(max($dx, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set dy [expr {min(max($dy, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  } else {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set from [list $dx $dy]
  set places [lmap centre $centres { $centre getLocation }]
  set to [list [lindex $places 0 0] [expr {([lindex $places 0 1] + [lindex $places 1 1]) / 2}]]
  set length [expr {abs([lindex $to 0] - $dx) + abs([lindex $to 1] - $dy)}]
  set load {}
  foreach centre $centres {
    set input [$centre findITerm A]
    $input disconnect
    $input connect $tap_net
    lappend load [get_pins [$centre getName]/A]
  }
  for {set i $repeaters} {$i >= 0} {incr i -1} {
    set along [expr {$length * $i / double($repeaters + 1)}]
    lassign [feed_point $from $to $along] x y
    set name [expr {$i == 0 ? "sram_clock_tap" : "sram_clock_feed"}]
    set buffer [insert_buffer -buffer_cell $feed_buffer -load_pins $load -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name ${name}_net]
    set load [get_pins [$buffer getName]/A]
  }
  return $length
}

# TAP
# The branch's arrival is set at FF, where the SRAMs' input hold binds: the latest SRAM pin's
# late arrival is to lie sram_clock_offset_ff before the registers' mean late arrival, and
# the earliest no more than sram_clock_lead_max_ff, for the read path's hold at SS. In a
# session with both corners the timer gives a pin the SS late and the FF early arrival,
# and the FF late arrival is the early one scaled by clock_late_over_early_ff.
proc branch_arrivals {} {
  global srams register_pins late_over_early
  estimate_parasitics -placement
  set ff [lmap inst $srams { expr {$late_over_early * [get_property [get_pins [$inst getName]/clk] arrival_min_rise]} }]
  set ss [lmap inst $srams { get_property [get_pins [$inst getName]/clk] arrival_max_rise }]
  set reg_ff [expr {$late_over_early * [mean [lmap pin $register_pins { get_property $pin arrival_min_rise }]]}]
  set reg_ss [mean [lmap pin $register_pins { get_property $pin arrival_max_rise }]]
  return [list [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff] $reg_ff \
               [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] $reg_ss]
}
# Taps: the clock port's net and the root buffer's net. A tap deeper in the tree would load
# one subtree and move its registers against the others.
set candidates [list $clock_net]
set level [list $clock_net]
for {set depth 1} {$depth <= 1} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match sram_clock_* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend next $out }
    }
  }
  lappend candidates {*}$next
  set level $next
}
# The SRAMs cannot come as early as the offset asks (architecture note), so the branch whose
# latest pin arrives earliest without passing the offset, and whose earliest pin keeps within
# the lead allowed, is kept.
set best {}
foreach net $candidates {
  foreach extra {-4 -3 -2 -1 0 1 2} {
    begin_trial
    set length [build_feed $net 0]
    set repeaters [expr {int(ceil($length / ($sram_feed_step * $dbu))) - 1 + $extra}]
    end_trial -undo
    if {$repeaters < 0} { continue }
    begin_trial
    build_feed $net $repeaters
    lassign [branch_arrivals] ff_first ff_last reg_ff ss_first ss_last reg_ss
    end_trial -undo
    set lead [expr {$reg_ff - $ff_last}]
    set most [expr {$reg_ff - $ff_first}]
    if {$lead > $sram_clock_offset_ff || $most > $sram_clock_lead_max_ff} {
      set miss [expr {1e6 + $most}]
    } else {
      set miss [expr {$sram_clock_offset_ff - $lead}]
    }
    puts [format "SRAM clock branch: tap %s, %.0f um, %d repeaters: FF %.1f to %.1f ps, %.1f to %.1f before the\
 registers' %.1f; SS %.1f to %.1f ps, registers %.1f" [$net getName] [um $length] $repeaters $ff_first $ff_last \
      $lead $most $reg_ff $ss_first $ss_last $reg_ss]
    if {$best eq {} || $miss < [lindex $best 2]} { set best [list $net $repeaters $miss] }
  }
}
lassign $best tap_net repeaters
build_feed $tap_net $repeaters
lassign [branch_arrivals] ff_first ff_last reg_ff ss_first ss_last reg_ss
puts [format "SRAM clock branch: tap %s with %d repeaters; SRAM pins at FF %.1f to %.1f ps, %.1f to %.1f before the\
 registers' mean %.1f; at SS %.1f to %.1f ps, registers' mean %.1f" [$tap_net getName] $repeaters $ff_first $ff_last \
  [expr {$reg_ff - $ff_last}] [expr {$reg_ff - $ff_first}] $reg_ff $ss_first $ss_last $reg_ss]
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# TIMING WITH THE TREE
# The port budgets follow the tree once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
require_constrained
estimate_parasitics -placement
report_corner_slacks tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
foreach name $timing_corners {
  puts "clock tree at $name:"
  report_clock_latency -scenes $name
  report_clock_skew -scenes $name
  report_clock_skew -hold -scenes $name
}
set reports $pnr_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt
foreach inst $srams {
  report_checks -path_delay min -to [get_pins [$inst getName]/we_in] -format full_clock \
    >> $reports/cts_sram_clocks.rpt
}
report_stage cts
report_register_clocks cts
report_cell_usage > $reports/cts_cells.rpt

save_stage cts
