source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
require_constrained

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
puts "found [llength $srams] instances of $sram_master:"
foreach inst $srams { puts "  [$inst getName]" }
if {[llength $srams] != [llength $sram_names]} {
  error "expected [llength $sram_names] instances of $sram_master, found [llength $srams]"
}
foreach name $sram_names {
  set hits {}
  foreach inst $srams {
    if {[regexp "(^|\[./\])${name}\[./\]u_macro$" [$inst getName]]} { lappend hits $inst }
  }
  if {[llength $hits] != 1} { error "$name/u_macro matches [llength $hits] instances" }
  set sram($name) [lindex $hits 0]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
# The height steps by 2.16 um, a whole number of rows (0.27) and of M4 tracks (0.048),
# so that the north row is flush with the edge and its pins stay on track.
set height_step 2.16
set target_area [expr {($cell_area + $macro_area) / $start_utilization}]
set raw_height [expr {sqrt($target_area / $aspect_ratio)}]
set core_height [expr {ceil($raw_height / $height_step) * $height_step}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
# From RTL freeze on, the outline stays as frozen and a change of the netlist's
# size shows only in its starting utilization.
if {[llength $frozen_outline] == 2} {
  puts [format "outline: sized %.3f x %.3f um from this netlist, frozen at %.3f x %.3f um" \
    $core_width $core_height {*}$frozen_outline]
  lassign $frozen_outline core_width core_height
}
set core_area [expr {$core_width * $core_height}]
puts [format "outline: cells %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "outline: core %.1f um2 at %.0f%%, height sqrt(%.1f / %.2f) = %.3f, rounded up to %.2f um" \
  $target_area [expr {100 * $start_utilization}] $target_area $aspect_ratio $raw_height $core_height]
puts [format "outline: width %.2f x %.2f = %.3f um on the site grid" $aspect_ratio $core_height $core_width]
puts [format "outline: die and core %.3f x %.3f um, %.1f um2, ratio %.3f, starting utilization %.1f%%" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROWS
set sram_width [microns [[$sram(u_sram_l0a) getMaster] getWidth]]
set sram_height [microns [[$sram(u_sram_l0a) getMaster] getHeight]]
set north_y [expr {$core_height - $sram_height}]
# The pins are on the west edge at R0, so MY turns them east; each pair faces its channel.
set north_row {u_sram_l0a MY u_sram_l0b R0 u_sram_l1a MY u_sram_l1b R0}
set south_row {u_sram_l2a MY u_sram_l2b R0 u_sram_query MY}
set channels {}
foreach {row y} [list $north_row $north_y $south_row 0.0] {
  set x 0.0
  foreach {name orient} $row {
    place_macro -macro_name [$sram($name) getName] -location [list $x $y] -orientation $orient -exact
    $sram($name) setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
    if {$orient eq "MY"} {
      lappend channels [list $x $y [expr {$x + $channel_width}] [expr {$y + $sram_height}]]
      set x [expr {$x + $channel_width}]
    }
  }
}
foreach name $sram_names {
  set sram_box($name) [box_microns [$sram($name) getBBox]]
  puts [format "macro %-12s %-3s %s" $name [$sram($name) getOrient] $sram_box($name)]
}
foreach channel $channels { puts "escape channel [format {%.3f %.3f %.3f %.3f} {*}$channel]" }
set south_row_end [lindex $channels end 2]

# KEEP-OUT
proc on_grid {value} {
  global grid dbu
  set step [expr {double($grid) / $dbu}]
  return [expr {round($value / $step) * $step}]
}
set keepout_x [expr {$keepout_x_share * $core_width}]
set keepout_y [expr {$keepout_y_share * $core_height}]
set half [expr {$keepout_size / 2.0}]
set keepout [list [on_grid [expr {$keepout_x - $half}]] [on_grid [expr {$keepout_y - $half}]] \
                  [on_grid [expr {$keepout_x + $half}]] [on_grid [expr {$keepout_y + $half}]]]
puts "keep-out $keepout"
create_blockage -region $keepout
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2

# The chip draws up to the keep-out edge, so every shape of the macro keeps its layer's
# edge margin from it. pdngen keeps only a layer's plain spacing from an obstruction, so
# each obstruction is grown by the difference.
proc add_grown_obstruction {name box} {
  global block tech dbu edge_margins
  set layer [$tech findLayer $name]
  set grow [expr {round([dict get $edge_margins $name] * $dbu) - [$layer getSpacing]}]
  lassign $box x1 y1 x2 y2
  odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
    [expr {$x2 + $grow}] [expr {$y2 + $grow}]
  puts [format "%s: margin %.3f um, obstruction grown by %.3f um" $name [dict get $edge_margins $name] [microns $grow]]
}
foreach name $keepout_layers {
  add_grown_obstruction $name [list $kx1 $ky1 $kx2 $ky2]
}

# ACCESS WINDOW
# The chip reaches its sensor from M8 through this window, so no strap and no route of the
# macro crosses it on M5 to M7.
set access_half [expr {round($access_size * $dbu / 2.0)}]
set access_x [expr {($kx1 + $kx2) / 2}]
set access_y [expr {($ky1 + $ky2) / 2}]
set access [list [expr {$access_x - $access_half}] [expr {$access_y - $access_half}] \
                 [expr {$access_x + $access_half}] [expr {$access_y + $access_half}]]
puts "access window [lmap value $access {microns $value}] on [join $access_layers /]"
foreach name $access_layers {
  add_grown_obstruction $name $access
}

# MACRO CHECKS
set faults 0
foreach name $sram_names {
  set inst $sram($name)
  lassign $sram_box($name) bx1 by1 bx2 by2
  lassign [$inst getLocation] lx ly
  if {[$inst getOrient] ni {R0 MY}} { puts "ERROR: $name is [$inst getOrient]"; incr faults }
  if {$bx1 < 0 || $by1 < 0 || $bx2 > $core_width || $by2 > $core_height} {
    puts "ERROR: $name lies outside the core"; incr faults
  }
  if {$lx % $grid != 0 || $ly % $grid != 0} { puts "ERROR: $name is off the manufacturing grid"; incr faults }
  if {[boxes_overlap $sram_box($name) $keepout]} { puts "ERROR: $name overlaps the keep-out"; incr faults }
  foreach other $sram_names {
    if {$other ne $name && [boxes_overlap $sram_box($name) $sram_box($other)]} {
      puts "ERROR: $name overlaps $other"; incr faults
    }
  }
}
if {$faults > 0} { error "$faults faults in the macro placement" }

# CHANNELS
# The escape channels carry about a thousand SRAM pins each, so global placement keeps
# cells out of them. The blockages are soft because the taps in them are fixed cells.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# ROWS AND TAPS
# tapcell cuts rows at macros only, so the rows through the keep-out are cut here first.
# They stop at the M1 margin, so that the rails and pins of the cells keep it too.
set row_margin [expr {round([dict get $edge_margins M1] * $dbu)}]
set cut_x1 [expr {$kx1 - $row_margin}]
set cut_y1 [expr {$ky1 - $row_margin}]
set cut_x2 [expr {$kx2 + $row_margin}]
set cut_y2 [expr {$ky2 + $row_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} { continue }
  set name [$row getName]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] ox oy
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($cut_x1 - $ox) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $ox $oy $orient HORIZONTAL $left_sites $step
  }
  set east_x [expr {$ox + (($cut_x2 - $ox + $step - 1) / $step) * $step}]
  set right_sites [expr {($row_end - $east_x) / $step}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $oy $orient HORIZONTAL $right_sites $step
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set rows_in_keepout 0
foreach row [$block getRows] {
  if {[boxes_overlap [box_microns [$row getBBox]] $keepout]} { incr rows_in_keepout }
}
set taps_in_keepout 0
foreach inst [$block getInsts] {
  if {[boxes_overlap [box_microns [$inst getBBox]] $keepout]} { incr taps_in_keepout }
}
puts "rows through the keep-out $rows_in_keepout, cells in it $taps_in_keepout"

# TAP RULE
# Each stretch of row must see a tap within the rule along both wells, that is in the
# row itself or in the neighbour row that shares the well.
set pieces {}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] rx1 ry1 rx2 ry2
  lappend pieces [list [format %.3f $ry1] $rx1 $rx2]
}
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} { continue }
  lassign [box_microns [$inst getBBox]] tx1 ty1 tx2 ty2
  dict lappend taps_at [format %.3f $ty1] [expr {($tx1 + $tx2) / 2.0}]
}
proc stretch_covered {x1 x2 taps reach} {
  set spans {}
  foreach tap $taps {
    if {$tap < $x1 - $reach || $tap > $x2 + $reach} { continue }
    lappend spans [list [expr {$tap - $reach}] [expr {$tap + $reach}]]
  }
  set reached $x1
  foreach span [lsort -real -index 0 $spans] {
    lassign $span s1 s2
    if {$s1 > $reached} { return 0 }
    if {$s2 > $reached} { set reached $s2 }
  }
  return [expr {$reached >= $x2}]
}
set untapped 0
foreach piece $pieces {
  lassign $piece y x1 x2
  set own {}
  foreach tap [expr {[dict exists $taps_at $y] ? [dict get $taps_at $y] : {}}] {
    if {$tap >= $x1 && $tap <= $x2} { lappend own $tap }
  }
  foreach side {-1 1} {
    set near_y [format %.3f [expr {$y + $side * $row_height}]]
    set taps $own
    if {[dict exists $taps_at $near_y]} {
      foreach tap [dict get $taps_at $near_y] {
        if {$tap >= $x1 && $tap <= $x2} { lappend taps $tap }
      }
    }
    if {![stretch_covered $x1 $x2 $taps $tap_rule]} {
      incr untapped
      if {$untapped <= 10} { puts "row at y $y from $x1 to $x2 lacks a tap within $tap_rule um" }
    }
  }
}
puts "tap rule: [llength $pieces] row pieces, [dict size $taps_at] rows with taps, $untapped wells out of reach"
if {$untapped > 0} { error "$untapped row wells lack a tap within $tap_rule um" }

# SPARE CELLS
# Clusters of spare gates sit on a regular grid as fixed cells, so that a later fix can be
# made in metal alone. A grid point in a macro, its halo, a channel or the keep-out moves to
# the nearest free stretch of row within spare_reach, or is dropped. Every input is tied low
# by a tie cell of the cluster and the outputs stay open, except that the flip-flop's clock
# pin joins clk. The tree then clocks the flip-flop, which a fix in metal cannot do later.
set spare_masters {}
set spare_width 0
foreach {kind name} $spare_cells {
  set master [[ord::get_db] findMaster ${name}_$spare_flavor]
  if {$master eq "NULL"} { error "no master ${name}_$spare_flavor for the spare cells" }
  lappend spare_masters $kind $master
  incr spare_width [$master getWidth]
}
set spare_blocked $channels
foreach name $sram_names {
  lassign $sram_box($name) bx1 by1 bx2 by2
  lappend spare_blocked [list [expr {$bx1 - $macro_halo}] [expr {$by1 - $macro_halo}] \
    [expr {$bx2 + $macro_halo}] [expr {$by2 + $macro_halo}]]
}
lappend spare_blocked $keepout

# Taken stretches of each row (taps and blocked areas) in dbu. Only the taps are placed yet.
set tap_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} { continue }
  set box [$inst getBBox]
  dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach area $spare_blocked {
    if {[boxes_overlap $area [box_microns $box]]} {
      lappend taken [list [expr {round([lindex $area 0] * $dbu)}] [expr {round([lindex $area 2] * $dbu)}]]
    }
  }
  if {[dict exists $tap_spans [$box yMin]]} {
    set taken [concat $taken [dict get $tap_spans [$box yMin]]]
  }
  lappend row_stretches [list $row $taken]
}

proc spare_spot {centre_x centre_y} {
  global row_stretches spare_width spare_reach dbu
  set step [[[lindex [lindex $row_stretches 0] 0] getSite] getWidth]
  set want_x [expr {round($centre_x * $dbu) - $spare_width / 2}]
  set want_y [expr {round($centre_y * $dbu)}]
  set reach [expr {round($spare_reach * $dbu)}]
  set best {}
  foreach entry $row_stretches {
    lassign $entry row taken
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $want_y) > $reach} { continue }
    set starts [list $want_x [$box xMin] [expr {[$box xMax] - $spare_width}]]
    foreach span $taken {
      lappend starts [lindex $span 1] [expr {[lindex $span 0] - $spare_width}]
    }
    foreach start $starts {
      set start [expr {[$box xMin] + (($start - [$box xMin] + $step - 1) / $step) * $step}]
      set end [expr {$start + $spare_width}]
      if {$start < [$box xMin] || $end > [$box xMax]} { continue }
      set clear 1
      foreach span $taken {
        if {$start < [lindex $span 1] && $end > [lindex $span 0]} { set clear 0; break }
      }
      if {!$clear} { continue }
      set cost [expr {abs($start - $want_x) + abs($row_y - $want_y)}]
      if {$cost <= $reach && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $row $start]
      }
    }
  }
  return $best
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "port clk has no net for the spare flip-flops" }
lassign $spare_pitch pitch_x pitch_y
lassign $spare_first first_x first_y
set spare_count 0
set spare_dropped 0
set spare_moved 0.0
for {set column 0} {$first_x + $column * $pitch_x < $core_width} {incr column} {
  for {set row_index 0} {$first_y + $row_index * $pitch_y < $core_height} {incr row_index} {
    set spot [spare_spot [expr {$first_x + $column * $pitch_x}] [expr {$first_y + $row_index * $pitch_y}]]
    if {$spot eq {}} { incr spare_dropped; continue }
    lassign $spot cost row x
    set spare_moved [expr {max($spare_moved, $cost / double($dbu))}]
    set y [[$row getBBox] yMin]
    set cluster ${spare_prefix}_${column}_${row_index}
    set counts [dict create]
    set members {}
    foreach {kind master} $spare_masters {
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${cluster}_$kind[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      set x [expr {$x + [$master getWidth]}]
    }
    # The row's stretch is now taken.
    set index [lsearch -exact -index 0 $row_stretches $row]
    set entry [lindex $row_stretches $index]
    lset row_stretches $index 1 [concat [lindex $entry 1] [list [list [expr {$x - $spare_width}] $x]]]

    # Each tie cell holds an equal share of the inputs.
    set ties [lsearch -all -inline -glob [lmap inst $members {$inst getName}] *_tie*]
    set inputs {}
    set clocked {}
    foreach inst $members {
      if {[string match *_tie* [$inst getName]]} { continue }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
          lappend clocked $inst
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set share [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
    set tie_index 0
    foreach tie $ties {
      # The repairs would give each input a tie cell of its own outside the cluster.
      set net [odb::dbNet_create $block ${tie}_low]
      set tie_inst [$block findInst $tie]
      foreach iterm [$tie_inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach iterm [lrange $inputs [expr {$tie_index * $share}] [expr {($tie_index + 1) * $share - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie_index
    }
    # A clocked spare takes do-not-touch only after the tree (flow/cts.tcl), because the tree
    # builder stops on a do-not-touch sink.
    foreach inst $members {
      if {$inst ni $clocked} { $inst setDoNotTouch 1 }
    }
    incr spare_count
  }
}
puts [format "spare cells: %d clusters of %d cells, %.3f um wide, %d grid points dropped, moved %.2f um at most" \
  $spare_count [expr {[llength $spare_masters] / 2}] [microns $spare_width] $spare_dropped $spare_moved]
set spare_clocks [llength [lsearch -all -glob [lmap iterm [$clock_net getITerms] {[$iterm getInst] getName}] ${spare_prefix}_*]]
puts "spare cells: $spare_clocks flip-flop clock pins on [$clock_net getName]"

# PINS
# Vertical edges take the horizontal layers (M4, M6) and the south edge a vertical one (M5).
set south_pins {}
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend south_pins "scan_in\[$bit\]" }
lappend south_pins scan_en clk rst_n
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_out\[$bit\]" }
set group_width [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set group_centre [expr {($south_row_end + $core_width) / 2.0}]
set clk_index [lsearch $south_pins clk]
set first_x [expr {$group_centre - $clk_index * $south_pin_pitch}]
set index 0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer [lindex $pin_layers_south 0] \
    -location [list [expr {$first_x + $index * $south_pin_pitch}] 0] -force_to_die_boundary
  incr index
}
# The stream pins keep the places of release 1.1, so that the macro stays a drop-in for
# it. The pin placer chose them there, ingress on the west edge between the SRAM rows and
# egress on the east, each clear of the M6 strap pairs of the grid. On a wider die the east
# pins move to the new edge, and every pin moves up with the level's M6 straps, so that
# each stays on its tracks and as clear of the straps as in the base.
set pin_plan_shift [expr {$core_width - $pin_plan_width}]
proc plan_pin {name layer x1 y1 x2 y2} {
  global block tech dbu pin_plan_width pin_plan_shift pin_plan_lift
  if {$x2 >= $pin_plan_width} {
    set x1 [expr {$x1 + $pin_plan_shift}]
    set x2 [expr {$x2 + $pin_plan_shift}]
  }
  set y1 [expr {$y1 + $pin_plan_lift}]
  set y2 [expr {$y2 + $pin_plan_lift}]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin plan: no port $name" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus PLACED
}
source [file join [file dirname [info script]] pin_plan.tcl]
foreach port [$block getBTerms] {
  if {[[lindex [$port getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pin [$port getName] has no place"
  }
}

foreach pin {scan_in[7] clk scan_out[7]} {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  puts "pin $pin at [microns [$box xMin]] [microns [$box yMin]]"
}

save_stage floorplan
report_utilization floorplan
