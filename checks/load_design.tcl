proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set def_file [require_file [require_env XSA_DEF]]
set corner [require_env XSA_CORNER]
set spef_file ""
if {[info exists ::env(XSA_SPEF)] && $::env(XSA_SPEF) ne ""} { set spef_file [require_file $::env(XSA_SPEF)] }

# LIBRARIES
read_lef [require_file $platform_dir/lef/asap7_tech_1x_201209.lef]
read_lef [require_file $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [require_file $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [require_file $platform_dir/lef/fakeram7_64x256.lef]
foreach vt {LVT SLVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
  if {[llength $libs] != 5} { error "found [llength $libs] $vt libraries at $corner, 5 expected" }
  foreach lib $libs { read_liberty $lib }
}
read_liberty [require_file $lib_dir/fakeram7_64x256.lib]

# DESIGN
read_def $def_file
read_sdc [require_file constraints/xsa_func.sdc]
source $platform_dir/setRC.tcl

proc load_parasitics {{clock_layer M5}} {
  global spef_file
  if {$spef_file ne ""} {
    read_spef $spef_file
    puts "parasitics: $spef_file"
  } else {
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }
}
