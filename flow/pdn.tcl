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

# KEEP-OUT
# The rails are cut with the rows, and no shape of the grid may stay on M1 to M4 there.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
set intruders 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set low 0
      foreach layer $layers { if {$layer in $keepout_layers} { set low 1 } }
      if {!$low} { continue }
      if {[$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax] &&
          [$shape yMax] > [$keepout yMin] && [$shape yMin] < [$keepout yMax]} {
        incr intruders
      }
    }
  }
}
puts "grid shapes on [join $keepout_layers /] in the keep-out: $intruders"
if {$intruders > 0} { error "$intruders grid shapes on M1 to M4 lie in the keep-out" }

check_supplies
save_stage pdn
