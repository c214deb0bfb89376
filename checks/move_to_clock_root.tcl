proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

read_db [require_env XSA_DB]
set block [ord::get_db_block]
set register [require_env XSA_REGISTER]

# MOVE THE CLOCK PIN
set inst [$block findInst $register]
if {$inst eq "NULL"} { error "no instance $register" }
set clock_pin [$inst findITerm CLK]
if {$clock_pin eq "NULL"} { error "$register has no CLK pin" }
set leaf [$clock_pin getNet]
set root [$block findNet clk]
if {$root eq "NULL"} { error "no net clk" }
if {$leaf eq $root} { error "$register already hangs on the net clk" }
$clock_pin disconnect
$clock_pin connect $root
puts "moved $register/CLK from [$leaf getName] to [$root getName]"

write_db [require_env XSA_BROKEN_DB]
