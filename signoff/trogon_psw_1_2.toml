include = "signoff/trogon_psw.limits.toml"
design = "build/release_1_2/design_1_2.json"

[vars]
results = "build/trogon_psw_1_2"
start = "build/trogon_psw_1_1"
layout = "6_final"

[files]
synth = "$start/1_synth.v"                  # the function of 1.1
def = "$results/$layout.def"
gds = "$results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["build/release_1_1/tb/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin, synchronized in assertion and release on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1", "u_core_config.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin, synchronized on ring_clk for the ring node and on clk to drop the core's configuration copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.busy_level", "u_core_config.config_request", "u_core_config.event_request", "u_ring_node.config_acknowledge", "u_ring_node.event_acknowledge"]
reason = "four-phase request and acknowledge levels of the configuration and event handshakes, and the busy level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_core_config.copy"]
reason = "the snapshot is held while the acknowledge is high, and the core loads it only after the synchronized acknowledge"

# FROZEN AGAINST RELEASE 1.1
# The ECO adds spare islands in free sites and keeps every 1.1 cell where it was.

[frozen]
start = "$start/6_final.def"          # the signed-off 1.1 layout; fill cells are not compared
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_dff_*"]
reason = "the spare flip-flops are new sinks of the 1.1 clock tree, each on a leaf chosen for the fixes at its island; no buffer of the tree changes"

# ECO TARGETS

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 1200
