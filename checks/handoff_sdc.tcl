source flow/load.tcl

set corner $::env(XSA_VIEW_CORNER)
set tag [string tolower $corner]
set source $::env(XSA_HANDOFF_SOURCE)
if {$source ni {block view}} { error "XSA_HANDOFF_SOURCE is block or view, not '$source'" }
set figure_file $::env(XSA_HANDOFF_FIGURES)
file mkdir [file dirname $figure_file]
file delete $figure_file

# FIGURES
# The slack of the worst setup and hold path that starts at an input or ends at an
# output, for each edge at the pin. A pin with no such path gives no figure.
proc pin_slack {object direction edge side} {
  set ends [find_timing_paths -${edge}_$direction $object -path_delay $side]
  if {[llength $ends] == 0} { return "" }
  return [get_property [lindex $ends 0] slack]
}

proc write_figures {file_name ports} {
  set file [open $file_name w]
  puts $file "pin\tfigure\tedge\tps"
  foreach port $ports {
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
      foreach {side figure} {max setup min hold} {
        set slack [pin_slack $port $direction $edge $side]
        if {$slack ne ""} { puts $file [format "%s\t%s\t%s\t%.2f" [get_full_name $port] $figure $edge $slack] }
      }
    }
  }
  close $file
  puts "wrote $file_name"
}

if {$source eq "block"} {
  # BLOCK ON THE FINAL LAYOUT
  # The block's own constraints, without the drivers as in the views, with the SPEF read
  # before them so that their reference register is chosen on the extracted clock tree.
  # The reference register shares part of the tree with the port registers, which earns
  # the output paths a reconvergence credit that no register outside the macro can have,
  # so the credit is turned off.
  set ::env(SDC_NO_DRIVERS) 1
  set sdc_file $views_sdc
  set odb_file $pnr_dir/${design}_final.odb
  set spef_file $pnr_dir/${design}_final.spef
  foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} { error "$file not found" }
  }
  set ::clock_tree_built 1
  read_libraries
  read_db $odb_file
  read_spef $spef_file
  read_constraints
  read_spef $spef_file
  report_worst_slack -max
  report_worst_slack -min
  set ::sta_crpr_enabled 0

  set names [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
  write_figures $figure_file [lmap name $names { expr {$name eq "clk" ? [continue] : [get_ports $name]} }]
  exit
}

# MACRO ALONE
# The top holds the macro's Liberty view and nothing else, with a port of the same name
# on every pin, so that the hand-off SDC finds no pin inside the block. The corner's cell
# and SRAM libraries are read as a chip session has them.
set handoff_sdc $::env(XSA_HANDOFF_SDC)
set model_file $views_dir/${design}_$tag.lib
foreach file [list $handoff_sdc $model_file] {
  if {![file readable $file]} { error "cannot read $file" }
}
read_libraries
read_lef $views_dir/$design.lef
read_liberty $model_file

# A bus may be listed as itself beside its bits, and the top takes the bits.
set pins [dict create]
foreach pin [get_lib_pins */$design/*] {
  set direction [get_property $pin direction]
  if {$direction in {input output}} { dict set pins [get_property $pin name] $direction }
}
if {[dict size $pins] == 0} { error "$model_file has no cell $design with pins" }
set directions [dict create]
set bits [dict create]
dict for {name direction} $pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set directions $base $direction
    dict lappend bits $base $bit
  }
}
dict for {name direction} $pins {
  if {![regexp {\[[0-9]+\]$} $name] && ![dict exists $bits $name]} { dict set directions $name $direction }
}
set top_file [file rootname $figure_file]_top.v
set file [open $top_file w]
puts $file "module ${design}_handoff_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $file "  $direction $range$base;"
}
puts $file "  $design u_block ([join [lmap base [dict keys $directions] { format {.%s(%s)} $base $base }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design ${design}_handoff_top

# READ-BACK
# Every query must match, the clock must be propagated, and check_setup must find no
# port without a delay, no unconstrained endpoint, no loop and no unclocked register.
set sdc_file $handoff_sdc
set ::clock_tree_built 0
read_constraints
if {![get_property [get_clocks clk] is_propagated]} { error "$handoff_sdc leaves clk ideal" }
if {![check_setup -verbose]} { error "check_setup: $handoff_sdc leaves the macro's ports untimed" }

set ports [lmap name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] { get_ports $name }]
set top [sta::top_instance]
set timed {}
set constants {}
foreach port $ports {
  set name [get_full_name $port]
  if {$name eq "clk"} { continue }
  if {[sta::pin_case_logic_value [$top find_pin $name]] in {0 1}} {
    lappend constants $name
  } else {
    lappend timed $port
  }
}
write_figures $figure_file $timed

# Every port that is neither the clock nor held constant must give a figure.
set file [open $figure_file]
set figured [lsort -unique [lmap line [lrange [split [string trim [read $file]] \n] 1 end] { lindex [split $line \t] 0 }]]
close $file
set missing [lmap port $timed { expr {[get_full_name $port] in $figured ? [continue] : [get_full_name $port]} }]
if {[llength $missing]} {
  file delete $figure_file
  error "no timed path at [join $missing {, }]"
}
puts [format "read-back %s: %s on the Liberty view, check_setup clean, %d ports timed, %s held constant" \
  $corner [file tail $handoff_sdc] [llength $timed] [expr {[llength $constants] ? [join $constants {, }] : "none"}]]
