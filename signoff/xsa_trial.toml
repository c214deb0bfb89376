include = ["signoff/xsa.limits.toml", "signoff/xsa_power.toml"]
design = "design.json"

[files]
synth = "build/xsa/synth/xsa.v"
def = "build/xsa/eco/trial/xsa_final.def"
gds = "build/xsa/eco/trial/xsa_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xsa_func.sdc"]
vars = { FUNC_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/xsa_shift.sdc"]
vars = { FUNC_PERIOD = "1111" }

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

# The trial of a fix in metal alone on the release 3.0 layout, with one spare flip-flop and one
# spare gate wired in. It is judged against that layout, and is not released.
[frozen]
start = "build/xsa/pnr/xsa_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "a metal-only fix in spare cells on the release 3.0 layout keeps every cell, place, fill, pin and the clock tree"
