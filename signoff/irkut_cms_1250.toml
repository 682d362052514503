include = "signoff/irkut_cms_1250.limits.toml"
design = "design.json"

# The layout's hold check before the last ECO reads an earlier stage here.
[vars]
layout = "build/1250/flow/6_final"

[files]
synth = "build/1250/synth/irkut_cms.v"
def = "$layout.def"
gds = "$layout.gds"

# the workload's activity at the grade's own clock
[power]
workload = "test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/irkut_cms_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irkut_cms_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after the first global placement and again by clock leaf once the tree is built"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer in the clock generator"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[fault]]
patch = "tests/faults/apply_any_phase.patch"
fails = "bench"
