source flow/load.tcl

# The abstract is read as the chip reads it, beside the technology LEF. The cell and SRAM
# LEFs and the final DEF are read only to take the keep-out from the layout.
set lef_file $::env(XSA_VIEW_LEF)
set def_file $::env(XSA_DEF)
foreach path [list $lef_file $def_file] {
  if {![file readable $path]} { error "cannot read $path" }
}
read_lef $tech_lef
read_lef $lef_file
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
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
set die [$block getDieArea]

# MACRO
set master [$db findMaster $design]
if {$master eq "NULL"} { error "$lef_file has no macro $design" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "macro $design is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

# SHAPES IN THE KEEP-OUT
# A shape meets the keep-out when the two share area; one that ends on its edge does not.
# Pin shapes count as well, since the chip's router keeps out of them too.
set layers $keepout_layers
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} { lappend layers [$layer getName] }
}
set x1 [expr {$kx1 - [$die xMin]}]
set y1 [expr {$ky1 - [$die yMin]}]
set x2 [expr {$kx2 - [$die xMin]}]
set y2 [expr {$ky2 - [$die yMin]}]
puts [format "keep-out %.3f %.3f %.3f %.3f in the macro, layers %s" \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
  [join $layers { }]]

proc meets_keepout {kind box} {
  global layers x1 y1 x2 y2 dbu
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $layers} { return 0 }
  if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} { return 0 }
  puts [format "meets the keep-out: %s on %s %.3f %.3f %.3f %.3f" $kind [$layer getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  return 1
}

set meeting 0
set counted [dict create]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} { dict incr counted [[$box getTechLayer] getName] }
  incr meeting [meets_keepout obstruction $box]
}
set pin_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_shapes
      incr meeting [meets_keepout "pin [$mterm getName]" $box]
    }
  }
}
foreach name $keepout_layers {
  if {![dict exists $counted $name]} { error "$lef_file has no obstruction on $name" }
}
puts "obstruction rectangles: [join [lmap {name count} $counted { list $name $count }] {, }]; $pin_shapes pin shapes"

# OPENING
# The obstructions must still close the macro right outside the keep-out, beside the middle
# of each edge and at each corner, so that the opening is the keep-out and no more.
set mid_x [expr {($x1 + $x2) / 2}]
set mid_y [expr {($y1 + $y2) / 2}]
set outside [list $mid_x [expr {$y1 - 1}] $mid_x [expr {$y2 + 1}] [expr {$x1 - 1}] $mid_y [expr {$x2 + 1}] $mid_y \
  [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y1 - 1}] [expr {$x1 - 1}] [expr {$y2 + 1}] \
  [expr {$x2 + 1}] [expr {$y2 + 1}]]
set open 0
foreach name $keepout_layers {
  foreach {x y} $outside {
    set covered 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $name} { continue }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set covered 1; break }
    }
    if {!$covered} {
      incr open
      puts [format "open outside the keep-out: %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
if {$meeting > 0 || $open > 0} {
  puts "LEF KEEP-OUT FAIL: $meeting shapes meet the keep-out, $open points beside it are open"
  exit 1
}
puts "LEF KEEP-OUT PASS: no obstruction or pin shape on [join $layers {, }] meets the keep-out,\
  and [join $keepout_layers {, }] are closed around it"
