include = "signoff/irkut_cms_1250.limits.toml"
design = "build/ref_enable/src/design.json"

[vars]
layout = "build/1250/ref_enable/flow/6_final"

[files]
synth = "build/1250/ref_enable/synth/irkut_cms.v"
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
reason = "scan flops are swapped in after the floorplan and stitched by location and clock leaf in release 1.3's layout, and the ECO hands its new flops to the chains in turn"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer in the clock generator"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

# The release's fault patch is written for the checkout's RTL, which the ECO
# level does not read, so it is planted in the patched copy.
[[fault]]
name = "apply_any_phase"
build = "patch -s -p1 -F 0 -d build/ref_enable/src < tests/faults/apply_any_phase.patch"
fails = "bench"

[[fault]]
name = "start_without_hold"
build = "patch -s -p1 -F 0 -d build/ref_enable/src < tests/faults/start_without_hold.patch"
fails = "bench"

# Release 1.3's signed-off layout of the grade, as DEF because the sign-off
# command can't read the router's database. The ECO's new cells go into
# free sites, where the fill that it takes out is not counted as placement.
# Its 33 new registers are sinks added to the clock tree.
[frozen]
start = "build/1250/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["config_registers.cfg_ref_enable*", "config_registers.write_target*", "config_registers.read_target*",
          "sequencer.blk_ref_enable*", "sequencer.decode_enabled*", "sequencer.issue_enabled*",
          "sequencer.cross_enabled*", "sequencer.select_enabled*", "sequencer.operand_enabled*",
          "lane.enabled_chain*", "config_registers.slave.write_held*"]
reason = "the reference enable's registers, flags and job enable stages, and the write hold's copy of the slave's state, are new scan flops on the clock gates of the logic they belong to"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# release 1.3's worst setup at SS less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0109
