include = "signoff/trogon_psw.limits.toml"
design = "build/release_1_1/design_1_1.json"

[vars]
results = "build/trogon_psw_1_1"
start = "build/trogon_psw"
layout = "6_final"

[files]
synth = "$results/1_synth.v"                # the 1.1 RTL, resynthesized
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

# FROZEN AGAINST RELEASE 1.0
# The ECO adds cells in free sites and keeps every 1.0 cell where it was.

[frozen]
start = "$start/6_final.def"          # the signed-off 1.0 layout; fill cells are not compared
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_lane[0].u_lane.result_saturated$_DFFE_PP_",
  "g_lane[1].u_lane.result_saturated$_DFFE_PP_",
  "g_lane[2].u_lane.result_saturated$_DFFE_PP_",
  "g_lane[3].u_lane.result_saturated$_DFFE_PP_",
  "g_lane[4].u_lane.result_saturated$_DFFE_PP_",
  "u_core_config.event_request[2]$_DFF_P_",
  "u_core_config.pending[2]$_DFF_P_",
  "u_core_config.u_event_ack_sync.stage1[2]$_DFF_P_",
  "u_core_config.u_event_ack_sync.stage2[2]$_DFF_P_",
  "u_packer.rebuild_saturated$_DFFE_PP_",
  "u_ring_node.event_acknowledge[2]$_DFF_P_",
  "u_ring_node.sticky[2]$_DFF_P_",
  "u_ring_node.u_event_req_sync.stage1[2]$_DFF_P_",
  "u_ring_node.u_event_req_sync.stage2[2]$_DFF_P_",
]
reason = "the fourteen flip-flops of the saturation event are new sinks of the 1.0 clock tree, each on the leaf of the register beside it; no buffer of the tree changes"

# ECO TARGETS

[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "nets_rerouted"
max = 1500
