# The worst setup and hold path through each net that a fix in metal touched, from the
# mended layout with its extracted parasitics, at one corner and one period. The nets are
# those that the list of pin connections names. A net on no timed path, or a path that
# cannot be read, fails the report, and so does a negative slack.
source [file join [file dirname [info script]] load_design.tcl]

set conn_file [require_file [require_env XSA_ECO_CONN]]
load_parasitics

# NETS OF THE LIST
set nets {}
set fh [open $conn_file]
foreach line [split [read $fh] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} { continue }
  switch -- [lindex $words 0] {
    net { set net [lindex $words 1] }
    connect { set net [lindex $words 3] }
    disconnect { continue }
    default { close $fh; error "$conn_file: line cannot be read: $line" }
  }
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
close $fh
if {[llength $nets] == 0} { error "$conn_file names no net" }

# PATHS
proc path_slack {net delay} {
  set found [get_nets -quiet $net]
  if {$found eq ""} { error "net $net is not in the layout" }
  set text [captured {report_checks -through $found -path_delay $delay -format end -digits 1}]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line \
      -> end required arrival slack]} {
      lappend rows [list $end $slack]
    }
  }
  if {[llength $rows] != 1} { error "net $net: [llength $rows] $delay paths read, 1 expected:\n$text" }
  return [lindex $rows 0]
}

set period [get_property [get_clocks clk] period]
puts [format "ECO nets at %s, period %.0f ps, parasitics %s" $corner $period $spef_file]
puts [format "%-34s %-8s %10s  %s" net check "slack ps" endpoint]
set faults 0
foreach net $nets {
  foreach {delay check} {max setup min hold} {
    lassign [path_slack $net $delay] end slack
    puts [format "%-34s %-8s %10.1f  %s" $net $check $slack $end]
    if {$slack < 0} { incr faults }
  }
}
if {$faults} {
  puts "eco_paths: FAIL $faults negative slacks"
  exit 1
}
puts "eco_paths: PASS [llength $nets] nets"
