include = "signoff/trogon_psw.limits.toml"
design = "build/release_1_3/design_1_3.json"

[vars]
results = "build/trogon_psw_1_3"
start = "build/trogon_psw_1_2"
layout = "6_final"

[files]
synth = "$results/1_synth.v"                # the 1.3 RTL, synthesized again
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
model = ["build/release_1_3/tb/fakeram_256x64.v"]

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
reason = "the snapshot is held while the acknowledge is high, and the core loads it only after the synchronized acknowledge; bit 35 (flag_empty) is loaded by the same nets as the others"

# FROZEN AGAINST RELEASE 1.2
# The fix changes wiring from V1 to M7 alone. Cells, fill, ports and pins stay as they are, and so do the
# wires and vias of M1, M8 and M9. Three spare flip-flops take the names of the new registers.

[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M8", "M9", "V7", "V8"]
except = ["u_ring_node/control[3]*", "u_ring_node/snapshot[35]*", "u_core_config/copy[35]*", "spare_3_dff_0", "spare_1_dff_0", "spare_3_dff_1"]
reason = "the spare flip-flops spare_3_dff_0, spare_1_dff_0 and spare_3_dff_1 of 1.2 are renamed to the new registers control[3], snapshot[35] and copy[35]; each keeps its cell, place, clock leaf and scan link"

# ECO TARGETS

[[goal]]
figure = "nets_rerouted"
max = 300
