include = ["signoff/xsa.limits.toml", "signoff/xsa_power.toml"]
design = "design.json"

[files]
synth = "build/xsa/synth/xsa.v"
def = "build/xsa/pnr/xsa_final.def"
gds = "build/xsa/pnr/xsa_final.gds"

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

# The bench's twelve runs are the most that the design check takes. The cases long_query and
# queue_jump run here for coverage and mutants, and by make case-runs and case-gates
# (tools/checks.mk).
[[extra_bench]]
top = "xsa_tb"
files = ["tb/fakeram7_64x256.sv", "tb/xsa_tb.sv"]
plusargs = ["+test=case +case=long_query", "+test=case +case=queue_jump"]
