source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $pnr_dir/${design}_placed.def

# Cells, macros, blockages and the upper straps; the rails and pin markers hide the rest.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $pnr_dir/${design}_placed.png
