include = "signoff/trogon_psw.limits.toml"
design = "design_2_1.json"

[vars]
results = "build/trogon_psw_2_1"
layout = "6_final"

[files]
synth = "$results/1_synth.v"                # the 2.1 RTL synthesized, with the spare islands added as a netlist stage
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
model = ["tb/release_2_0/fakeram_256x64.v"]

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

# WORKLOAD OF RELEASE 1.3
# The runs and their arguments sit in the design file, which the locked limits do not hold. The workload's
# length (23,347.48 ns, run r23) and the rebuild it measures (4,286 cycles, run r22) are held to the 1.3
# figures within 1%.

[[goal]]
figure = "workload_ns"
min = 23114
max = 23580

[[goal]]
figure = "bench_rebuild_cycles"
min = 4244
max = 4328

# POWER
# The goal of release 2.0 stands for 2.1: 57.0 mW on the workload at TT, 20.2% below the 71.4 mW of 1.3 (run
# r22). [power] stays at its default.

[[goal]]
figure = "power_mw"
max = 57.0
