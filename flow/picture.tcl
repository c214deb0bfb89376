source [file join [file dirname [info script]] settings.tcl]

set stage placed
if {[info exists ::env(XSA_PICTURE_STAGE)]} { set stage $::env(XSA_PICTURE_STAGE) }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $pnr_dir/${design}_${stage}.def

# Placed: cells, macros, blockages and the upper straps, since the rails and
# pin markers hide the rest. Final: the signal routing, without the rails and
# the M7 straps that would cover it.
if {$stage eq "placed"} {
  set hidden {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6}
} else {
  set hidden {M1 V1 M7 V6}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $pnr_dir/${design}_${stage}.png
