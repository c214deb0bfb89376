source [file join [file dirname [info script]] load.tcl]

open_stage placed
set block [ord::get_db_block]
set pnr_dir $pnr_dir/selftest
file mkdir $pnr_dir

# The placed design passes with its spare flops left out.
require_constrained
puts "self-test: the placed design passes"

# A functional flop whose clock is tied low must still fail.
set victim [$block findInst ${instance_prefix}u_ingress.pending_q\$_DFFE_PP_]
set tie_name [lindex [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
  ${spare_prefix}_*_tie0]] 0]
set tie_net [[[$block findInst $tie_name] findITerm L] getNet]
set clock_pin [$victim findITerm CLK]
$clock_pin disconnect
$tie_net setDoNotTouch 0
$clock_pin connect $tie_net
if {![catch {require_constrained} message]} {
  error "self-test: [$victim getName] with its clock tied low passed"
}
if {![string match "*untimed*" $message]} { error "self-test: unexpected failure: $message" }
puts "self-test: passed, [$victim getName] with its clock tied low is refused ($message)"
