# Sign-off of release 1.1, the LANE_ENABLE ECO on release 1.0's routed database. The limits are the
# specification's, the same as release 1.0's; the RTL, model and bench are the patched copy in build/eco.
include = "signoff/koel_dbf.limits.toml"
name = "koel_dbf-eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/flow/eco/synth.v"
odb = "build/flow/eco/6_final.odb"
gds = "build/flow/eco/6_final.gds"

# Every start cell keeps its place; threshold-voltage swaps for hold are resizes, which placement allows.
[frozen]
start = "build/flow/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's signed-off database"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "sram_1w1r_64x64"
lef = "views/sram_1w1r_64x64.lef"
lib = { slow = "views/sram_1w1r_64x64_ss.lib", typical = "views/sram_1w1r_64x64_tt.lib", fast = "views/sram_1w1r_64x64_ff.lib" }
model = ["views/sram_1w1r_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[power]
workload = "test=workload,cases=cases"

# With one engine the first beam of a beat is 0 or 2, so two bits of the index are tied low.
[[allow]]
what = "constant_output"
names = ["bm_index[0]", "bm_index[2]"]
reason = "bm_index keeps the two-engine width; with N_ENGINES = 1 the first beam of a beat is 0 or 2, so bits 0 and 2 are always 0"

# Crossings, first the register side's watch on the core reset, which samples it as data.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_sync_core_reset.sync_first"]
reason = "the register side forgets the beam sets it has learned while the core is in reset, and takes rst_core_n as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through the two-flop reset synchronizers u_reset_core, u_reset_reg and u_reset_bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "four-phase handshake of the register bridge, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_address", "u_reg_bridge.access_wdata", "u_reg_bridge.access_write"]
gated_by = ["u_reg_bridge.request"]
reason = "address, data and direction of a register access are loaded before the request rises and held until the acknowledge returns, and the core acts on them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response"]
gated_by = ["u_reg_bridge.acknowledge"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, and the register side takes it only with the synchronized acknowledge"

# Goals from the patch plan (eco_patch_plan.rpt and the patch phase's eco_summary.rpt at commit 5788c84),
# set before the route: the patch adds 48 registers and 283 gates (331 cells), and removes the wires of
# the 6,322 nets whose pins change or whose cells stand within 1 um of a new cell. The router may also
# move neighbours of those nets while it clears its violations, for which the budget allows 10%.
[[goal]]
figure = "cells_added"
max = 331

[[goal]]
figure = "nets_rerouted"
max = 7000
