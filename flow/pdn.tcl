source [file join [file dirname [info script]] load.tcl]

open_stage floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries the block's supply pins; the chip grid above owns M8 and M9.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $block_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 {*}$m5_strap
add_pdn_stripe -grid core_grid -layer M6 {*}$m6_strap
add_pdn_stripe -grid core_grid -layer M7 {*}$m7_strap
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default V6 arrays break the spacing rule, so the cuts get a pitch of their own.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM GRID
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram_grid -layers [list $macro_pin_layer M5]

pdngen

# KEEP-OUT AND ACCESS WINDOW
# Every grid shape must keep its layer's edge margin from the keep-out on M1 to M4 and from
# the access window on M5 to M7, via stacks included.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} { set keepout_box [$blockage getBBox] }
}
set keepout [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]
lassign $keepout kx1 ky1 kx2 ky2
set access_half [expr {round($access_size * $dbu / 2.0)}]
set access_x [expr {($kx1 + $kx2) / 2}]
set access_y [expr {($ky1 + $ky2) / 2}]
set access [list [expr {$access_x - $access_half}] [expr {$access_y - $access_half}] \
                 [expr {$access_x + $access_half}] [expr {$access_y + $access_half}]]
foreach name $keepout_layers { set guarded($name) $keepout }
foreach name $access_layers { set guarded($name) $access }
foreach name [array names guarded] {
  set margin($name) [expr {round([dict get $edge_margins $name] * $dbu)}]
}

proc gap {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area ax1 ay1 ax2 ay2
  set dx [expr {max(0, $ax1 - $x2, $x1 - $ax2)}]
  set dy [expr {max(0, $ay1 - $y2, $y1 - $ay2)}]
  return [expr {hypot($dx, $dy)}]
}
set intruders 0
foreach name [array names guarded] { set near($name) 0 }
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} { continue }
          lappend boxes [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        set name [lindex $box 0]
        if {![info exists guarded($name)]} { continue }
        if {[gap [lrange $box 1 end] $guarded($name)] < $margin($name)} {
          incr intruders
          incr near($name)
          if {$intruders <= 10} {
            puts "grid shape of $net on $name at [lmap value [lrange $box 1 end] {expr {$value / double($dbu)}}]"
          }
        }
      }
    }
  }
}
puts "grid shapes within their margin of the keep-out or the access window: $intruders\
  ([join [lmap name [lsort [array names near]] {list $name $near($name)}] {, }])"
if {$intruders > 0} { error "$intruders grid shapes come within their layer's margin of the keep-out or the access window" }

check_supplies
save_stage pdn
