include = ["signoff/xsa_1ghz_eco1.limits.toml", "signoff/xsa_power.toml"]
design = "designs/xsa_1ghz_eco1.json"

[files]
synth = "build/eco1/synth/xsa.v"
def = "build/xsa/eco/xsa_eco1/xsa_final.def"
gds = "build/xsa/eco/xsa_eco1/xsa_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xsa_func.sdc"]
vars = { FUNC_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/xsa_shift.sdc"]
vars = { FUNC_PERIOD = "1000" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flip-flops on clk"

# The fix of release 2.2 in metal alone on the release 2.1 layout: a reserved packet of one
# beat flags the next query window. The bench, the model and the RTL are the patched copy's.
[frozen]
start = "build/xsa/pnr/xsa_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "a metal-only fix in spare cells on the release 2.1 layout keeps every cell, place, fill, pin and the clock tree"

# No cell may be added, removed, resized or moved by a fix in metal alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
