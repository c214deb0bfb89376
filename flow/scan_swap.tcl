source [file join [file dirname [info script]] load.tcl]

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# odb's swapMaster refuses masters with other pins, so each flop is rebuilt under its
# own name on the same nets, with SE on scan_en and SI left for the stitch.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master -> drive flavor]} {
    if {[[$inst getMaster] isSequential]} { dict incr kept $master }
    continue
  }
  set scan_master [$db findMaster [format $scan_master_format $drive $flavor]]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now SDFH"
dict for {master count} $kept { puts "scan swap: $count of $master kept" }

global_connect
check_supplies
save_stage scan_swap
report_utilization scan_swap
