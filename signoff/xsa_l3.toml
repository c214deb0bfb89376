include = ["signoff/xsa_l3.limits.toml", "signoff/xsa_l3_power.toml"]
design = "designs/xsa_l3.json"

[files]
synth = "build/xsa_l3/synth/xsa_l3.v"
def = "build/xsa_l3/pnr/xsa_l3_final.def"
gds = "build/xsa_l3/pnr/xsa_l3_final.gds"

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
