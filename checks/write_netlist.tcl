source [file join [file dirname [info script]] load_design.tcl]

set netlist_file [require_env XSA_NETLIST_OUT]
file mkdir [file dirname $netlist_file]
write_verilog $netlist_file.tmp
file rename -force $netlist_file.tmp $netlist_file
puts "netlist: $netlist_file from $db_file"
