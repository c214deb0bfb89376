source [file join [file dirname [info script]] load.tcl]

set corner $::env(XSA_VIEW_CORNER)
set tag [string tolower $corner]
set source $::env(XSA_VIEW_SOURCE)
if {$source ni {layout model}} { error "XSA_VIEW_SOURCE is layout or model, not '$source'" }
set check_dir $views_dir/check
file mkdir $check_dir
set model_file $views_dir/${design}_$tag.lib
set handoff_sdc $views_dir/$design.sdc
set figure_file $check_dir/${source}_$tag.tsv
set launch_cell DFFHQNx2_ASAP7_75t_L
set capture_cell DFFHQNx2_ASAP7_75t_L

# HAND-OFF CLOCK, DERATES AND LOADS
# The hand-off SDC names the block's ports and inner pins, so the top takes these lines from its text.
if {![file readable $handoff_sdc]} { error "cannot read $handoff_sdc" }
set period ""
set uncertainty [dict create]
set derate [dict create]
set port_load [dict create]
set file [open $handoff_sdc]
foreach line [split [read $file] \n] {
  regexp {^create_clock -name clk -period ([0-9.]+)} $line -> period
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) clk$} $line -> side value]} {
    dict set uncertainty $side $value
  }
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
    dict set derate $side $value
  }
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    dict set port_load $port $value
  }
}
close $file
if {$period eq "" || [dict size $uncertainty] != 2} { error "$handoff_sdc: no clock clk with setup and hold uncertainty" }
if {[dict size $derate] != 2} { error "$handoff_sdc: no early and late derate of the whole design" }
if {[dict size $port_load] == 0} { error "$handoff_sdc: no port loads" }

# FIGURES
# The worst path through a boundary pin on one edge, as its slack and its arrival at that pin.
# A pin with no such path gives an empty list.
proc boundary_path {object direction edge side} {
  set ends [find_timing_paths -${edge}_$direction $object -path_delay $side]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set name [get_full_name $object]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [list [get_property $end slack] [get_property $point arrival]]
    }
  }
  error "the worst $side path at $name does not pass that pin"
}

# Setup is how long before the clock edge at the block's clk pin an input must be there, and
# hold how long after it the input must stay. Clock to output is the arrival at an output.
# Setup and hold come from the slack, so that every check and exception on the port counts.
proc write_figures {file_name names objects direction} {
  global period uncertainty
  set file [open $file_name w]
  puts $file "pin\tfigure\tedge\tps"
  foreach name $names object $objects {
    if {[get_property $object direction] eq "input"} {
      foreach edge {rise fall} {
        set path [boundary_path $object $direction $edge max]
        if {[llength $path] == 2} {
          lassign $path slack arrival
          set value [expr {$period - [dict get $uncertainty setup] - $slack - $arrival}]
          puts $file [format "%s\tsetup\t%s\t%.2f" $name $edge $value]
        }
        set path [boundary_path $object $direction $edge min]
        if {[llength $path] == 2} {
          lassign $path slack arrival
          set value [expr {$arrival - $slack - [dict get $uncertainty hold]}]
          puts $file [format "%s\thold\t%s\t%.2f" $name $edge $value]
        }
      }
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival [get_property $object arrival_${side}_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          puts $file [format "%s\toutput_%s\t%s\t%.2f" $name $side $edge $arrival]
        }
      }
    }
  }
  close $file
  puts "wrote $file_name"
}

if {$source eq "layout"} {
  # BLOCK ON THE FINAL LAYOUT
  # The block is timed as its views were written, from the functional constraints without
  # the drivers. Each data input is then driven by the top's launch register, so that its
  # slew matches the one in the top.
  set ::env(SDC_NO_DRIVERS) 1
  set sdc_file $views_sdc
  set ::clock_tree_built 1
  read_libraries
  read_db $pnr_dir/${design}_final.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_worst_slack -max
  report_worst_slack -min

  set names {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ne "clk"} { lappend names [get_full_name $port] }
  }
  set names [lsort -dictionary $names]
  set ports [lmap name $names { get_ports $name }]
  set data_inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set_driving_cell -lib_cell $launch_cell -pin QN -from_pin CLK $data_inputs
  write_figures $figure_file $names $ports from
} else {
  # TOP AROUND THE MODEL
  # Every input of the macro is driven by a register and every output is captured by one, all on
  # the top's clock. The top has no wires, so its propagated clock reaches the macro's clk pin and
  # the top's registers at 0 ps, and the model adds the block's own clock tree.
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $views_dir/$design.lef
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  if {![file readable $model_file]} { error "cannot read $model_file" }
  read_liberty $model_file

  set names {}
  foreach pin [get_lib_pins */$design/*] {
    if {[get_property $pin name] ne "clk"} { lappend names [get_property $pin name] }
  }
  if {[llength $names] == 0} { error "$model_file has no cell $design with pins" }
  set names [lsort -dictionary $names]

  set top_file $check_dir/top_$tag.v
  set file [open $top_file w]
  set inputs [lmap name $names { expr {[get_property [get_lib_pins */$design/$name] direction] eq "input" ? $name : [continue]} }]
  puts $file "module ${design}_top (clk, seed);"
  puts $file "  input clk;"
  puts $file "  input \[[expr {[llength $inputs] - 1}]:0\] seed;"
  set connections [dict create]
  set index 0
  foreach name $names {
    set direction [get_property [get_lib_pins */$design/$name] direction]
    set net [expr {$direction eq "input" ? "to_block_$index" : "from_block_$index"}]
    puts $file "  wire $net;"
    if {$direction eq "input"} {
      # Each launch register has a D input of its own, so that no two inputs switch as one.
      puts $file "  $launch_cell launch_$index (.CLK(clk), .D(seed\[[lsearch -exact $inputs $name]\]), .QN($net));"
    } else {
      puts $file "  $capture_cell capture_$index (.CLK(clk), .D($net));"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict set connections $base $bit $net
    } else {
      dict set connections $name {} $net
    }
    incr index
  }
  set terms [list ".clk(clk)"]
  dict for {base bits} $connections {
    if {[dict exists $bits {}]} {
      lappend terms ".$base\([dict get $bits {}]\)"
      continue
    }
    set nets [lmap bit [lsort -integer -decreasing [dict keys $bits]] { dict get $bits $bit }]
    lappend terms ".$base\(\{[join $nets {, }]\}\)"
  }
  puts $file "  $design u_block ([join $terms {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $top_file
  link_design ${design}_top

  # TOP CONSTRAINTS
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup [dict get $uncertainty setup] [get_clocks clk]
  set_clock_uncertainty -hold [dict get $uncertainty hold] [get_clocks clk]
  set_propagated_clock [get_clocks clk]
  # The model's clock-to-output arcs are written without the derates, and its checks with them.
  # The top derates cell delays as the block does, which leaves the checks as they are.
  set_timing_derate -early [dict get $derate early]
  set_timing_derate -late [dict get $derate late]

  # Each net at the macro carries the load that the hand-off SDC puts on its port. The capture
  # register's D pin is taken off that load, and the macro's own pin capacitance stands for its
  # inner wire.
  set capture_load [get_property [get_lib_pins */$capture_cell/D] capacitance]
  foreach name $names {
    if {![dict exists $port_load $name]} { error "$handoff_sdc gives no load for $name" }
    set load [dict get $port_load $name]
    if {[get_property [get_lib_pins */$design/$name] direction] eq "output"} {
      set load [expr {$load - $capture_load}]
    }
    set_load $load [get_nets -of_objects [get_pins u_block/$name]]
  }

  write_figures $figure_file $names [lmap name $names { get_pins u_block/$name }] to
}
