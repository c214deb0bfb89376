set out_dir [lindex $argv 0]
set stage_dir [lindex $argv 1]
set activity_file [lindex $argv 2]
set top [lindex $argv 3]
# A top that only wraps the base names its instance here, and the unit table looks through
# it; "-" for none.
set wrapper [lindex $argv 4]
set rtl_files [lrange $argv 5 end]
set platform /opt/orfs/flow/platforms/asap7

set_thread_count 4

# LIBRARIES
# LVT is read first and gives the units. SLVT twins are taken where timing needs them.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The SRAM view is in ns and pF, so it goes last.
lappend libs $lib_dir/fakeram7_64x256.lib
read_liberty $libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# CELLS
# Layout swaps every flop for its SDFH twin, so only DFFHQNx1 to x3 may stay: no
# DFFHQx4, no flop with an asynchronous set or reset, no falling edge, no latch, and
# no scan flop before the swap.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFASRHQN*_ASAP7* DFFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7*
}

# REGISTERS
# Sign-off pairs registers with the RTL by name, so none may be dropped or joined.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_L

# DESIGN
# Modules are kept across their borders only so that every cell is named by its unit.
set_keep_hierarchy -all -across
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff constraints/xsa_func.sdc

# POWER
# The sustained run of the testbench on the RTL gives the activity, and 1% of power
# is worth 1% of area, so gates, clock gates and sizes follow what switches
# (run r19). Clock gates then serve whole enables, with a tree behind each.
read_activity -scope xsa_power_tb/bench/dut $activity_file
synthesize -stages $stage_dir -power 1
write_hints $stage_dir

# REPORTS
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -format end > $out_dir/worst_ends.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt
report_check_types > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv

# Cells by unit: the path up to the first kept border, and for lanes also the next unit.
proc add_cell {table_name unit cell} {
  upvar 1 $table_name table
  set ref [get_property $cell ref_name]
  foreach field {cells registers slvt area} {
    if {![info exists table($unit,$field)]} { set table($unit,$field) 0 }
  }
  incr table($unit,cells)
  if {[string match DFF* $ref]} { incr table($unit,registers) }
  if {[string match *_ASAP7_75t_SL $ref]} { incr table($unit,slvt) }
  set table($unit,area) [expr {$table($unit,area) + [get_property $cell area]}]
}

set free_clock 0
foreach cell [get_cells *] {
  set parts [split [get_full_name $cell] /]
  if {[lindex $parts 0] eq $wrapper} { set parts [lrange $parts 1 end] }
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : $top}]
  add_cell units $unit $cell
  if {[string match *lane* $unit] && [llength $parts] > 2} {
    add_cell units "$unit/[lindex $parts 1]" $cell
  }
  if {![get_property $cell is_macro]} { add_cell total all $cell }
  if {[string match DFF* [get_property $cell ref_name]]} {
    set clock_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
    if {$clock_net eq "clk"} { incr free_clock }
  }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-40s %8s %9s %10s %6s" unit cells registers area slvt]
foreach key [lsort [array names units *,cells]] {
  set unit [string range $key 0 end-6]
  puts $report [format "%-40s %8d %9d %10.1f %5.1f%%" $unit $units($unit,cells) \
    $units($unit,registers) $units($unit,area) [expr {100.0 * $units($unit,slvt) / $units($unit,cells)}]]
}
set registers $total(all,registers)
puts $report ""
puts $report [format "standard cells %d, area %.1f um2, SLVT %.1f%%" $total(all,cells) \
  $total(all,area) [expr {100.0 * $total(all,slvt) / $total(all,cells)}]]
puts $report [format "registers %d, on the free clock %d (%.1f%%)" $registers $free_clock \
  [expr {$registers ? 100.0 * $free_clock / $registers : 0}]]
puts $report [format "worst slack %.1f ps (ideal clocks, wires by fan-out)" [worst_slack -max]]
close $report

# NETLIST
# Inferred clock gates come with SE tied low. Their test enable is scan_en, like that of
# the instantiated ones, or the registers behind them would not shift.
set netlist $out_dir/$top.v
write_netlist -flat -paths $netlist.mapped
set source [open $netlist.mapped]
set target [open $netlist w]
set gate ""
set rewired 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s+ICG\S+\s+(\S+)\s+\($} $line -> name]} {
    set gate $name
  } elseif {[string match {*);*} $line]} {
    set gate ""
  } elseif {$gate ne "" && [regexp {^(\s+\.SE\()([^)]*)(\).*)$} $line -> head net tail] && $net ne "scan_en"} {
    if {![string match {*clockgate$*} $gate]} {
      error "clock gate $gate has its test enable on $net, not on scan_en"
    }
    set line ${head}scan_en$tail
    incr rewired
  }
  puts $target $line
}
close $source
close $target
file delete $netlist.mapped
puts "synth.tcl: $rewired inferred clock gates take their test enable from scan_en"

set list [open $out_dir/libs.txt w]
puts $list [join $libs \n]
close $list
