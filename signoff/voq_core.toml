include = "signoff/voq_core.limits.toml"
design = "designs/voq_core.json"

[files]
synth = "build/voq_core/1_synth.v"
def = "build/voq_core/6_final.def"
gds = "build/voq_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_core.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "voq_slice"
lef = "build/voq_slice/abstract/voq_slice.lef"
gds = "build/voq_slice/6_final.gds"
lib = { slow = "build/voq_slice/abstract/voq_slice_SS.lib", typical = "build/voq_slice/abstract/voq_slice_TT.lib", fast = "build/voq_slice/abstract/voq_slice_FF.lib" }

# Faults that the testbench's bounds must catch
[[fault]]
patch = "tests/faults/dequeue_output_stages.patch"
fails = "bench:test=latency"

[[fault]]
patch = "tests/faults/eligibility_loop_hold.patch"
fails = "bench:test=loop"

[[fault]]
patch = "tests/faults/dequeue_half_rate.patch"
fails = "bench:test=workload"

# Supply feed points on the M9 mesh, one a bump on a 40 um pitch for each rail,
# as written by the top's power-grid stage (build/voq_core/reports/power_sources.toml)
[power]
sources.VDD = [["M9", 17.000, 20.000], ["M9", 27.000, 20.000], ["M9", 57.000, 20.000], ["M9", 67.000, 20.000], ["M9", 97.000, 20.000], ["M9", 107.000, 20.000], ["M9", 137.000, 20.000], ["M9", 147.000, 20.000], ["M9", 177.000, 20.000], ["M9", 187.000, 20.000], ["M9", 217.000, 20.000], ["M9", 227.000, 20.000], ["M9", 257.000, 20.000], ["M9", 267.000, 20.000], ["M9", 17.000, 60.000], ["M9", 27.000, 60.000], ["M9", 57.000, 60.000], ["M9", 67.000, 60.000], ["M9", 97.000, 60.000], ["M9", 107.000, 60.000], ["M9", 137.000, 60.000], ["M9", 147.000, 60.000], ["M9", 177.000, 60.000], ["M9", 187.000, 60.000], ["M9", 217.000, 60.000], ["M9", 227.000, 60.000], ["M9", 257.000, 60.000], ["M9", 267.000, 60.000], ["M9", 17.000, 100.000], ["M9", 27.000, 100.000], ["M9", 57.000, 100.000], ["M9", 67.000, 100.000], ["M9", 97.000, 100.000], ["M9", 107.000, 100.000], ["M9", 137.000, 100.000], ["M9", 147.000, 100.000], ["M9", 177.000, 100.000], ["M9", 187.000, 100.000], ["M9", 217.000, 100.000], ["M9", 227.000, 100.000], ["M9", 257.000, 100.000], ["M9", 267.000, 100.000], ["M9", 17.000, 140.000], ["M9", 27.000, 140.000], ["M9", 57.000, 140.000], ["M9", 67.000, 140.000], ["M9", 97.000, 140.000], ["M9", 107.000, 140.000], ["M9", 137.000, 140.000], ["M9", 147.000, 140.000], ["M9", 177.000, 140.000], ["M9", 187.000, 140.000], ["M9", 217.000, 140.000], ["M9", 227.000, 140.000], ["M9", 257.000, 140.000], ["M9", 267.000, 140.000], ["M9", 17.000, 180.000], ["M9", 27.000, 180.000], ["M9", 57.000, 180.000], ["M9", 67.000, 180.000], ["M9", 97.000, 180.000], ["M9", 107.000, 180.000], ["M9", 137.000, 180.000], ["M9", 147.000, 180.000], ["M9", 177.000, 180.000], ["M9", 187.000, 180.000], ["M9", 217.000, 180.000], ["M9", 227.000, 180.000], ["M9", 257.000, 180.000], ["M9", 267.000, 180.000], ["M9", 17.000, 220.000], ["M9", 27.000, 220.000], ["M9", 57.000, 220.000], ["M9", 67.000, 220.000], ["M9", 97.000, 220.000], ["M9", 107.000, 220.000], ["M9", 137.000, 220.000], ["M9", 147.000, 220.000], ["M9", 177.000, 220.000], ["M9", 187.000, 220.000], ["M9", 217.000, 220.000], ["M9", 227.000, 220.000], ["M9", 257.000, 220.000], ["M9", 267.000, 220.000]]
sources.VSS = [["M9", 32.000, 40.000], ["M9", 42.000, 40.000], ["M9", 72.000, 40.000], ["M9", 82.000, 40.000], ["M9", 112.000, 40.000], ["M9", 122.000, 40.000], ["M9", 152.000, 40.000], ["M9", 162.000, 40.000], ["M9", 192.000, 40.000], ["M9", 202.000, 40.000], ["M9", 232.000, 40.000], ["M9", 242.000, 40.000], ["M9", 32.000, 80.000], ["M9", 42.000, 80.000], ["M9", 72.000, 80.000], ["M9", 82.000, 80.000], ["M9", 112.000, 80.000], ["M9", 122.000, 80.000], ["M9", 152.000, 80.000], ["M9", 162.000, 80.000], ["M9", 192.000, 80.000], ["M9", 202.000, 80.000], ["M9", 232.000, 80.000], ["M9", 242.000, 80.000], ["M9", 32.000, 120.000], ["M9", 42.000, 120.000], ["M9", 72.000, 120.000], ["M9", 82.000, 120.000], ["M9", 112.000, 120.000], ["M9", 122.000, 120.000], ["M9", 152.000, 120.000], ["M9", 162.000, 120.000], ["M9", 192.000, 120.000], ["M9", 202.000, 120.000], ["M9", 232.000, 120.000], ["M9", 242.000, 120.000], ["M9", 32.000, 160.000], ["M9", 42.000, 160.000], ["M9", 72.000, 160.000], ["M9", 82.000, 160.000], ["M9", 112.000, 160.000], ["M9", 122.000, 160.000], ["M9", 152.000, 160.000], ["M9", 162.000, 160.000], ["M9", 192.000, 160.000], ["M9", 202.000, 160.000], ["M9", 232.000, 160.000], ["M9", 242.000, 160.000], ["M9", 32.000, 200.000], ["M9", 42.000, 200.000], ["M9", 72.000, 200.000], ["M9", 82.000, 200.000], ["M9", 112.000, 200.000], ["M9", 122.000, 200.000], ["M9", 152.000, 200.000], ["M9", 162.000, 200.000], ["M9", 192.000, 200.000], ["M9", 202.000, 200.000], ["M9", 232.000, 200.000], ["M9", 242.000, 200.000]]

# Scan is swapped in and stitched by the layout scripts
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

# Register ring crossings, all inside the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
gated_by = ["u_core_reset_sync.g_stretch.stretched", "u_ring_reset_sync.g_stretch.stretched"]
reason = "the four-phase handshake of a ring access, through voq_sync, whose stages clear with their own domain's reset"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_ready", "u_ring_node.ring_ready"]
gated_by = ["u_core_reset_sync.g_stretch.stretched", "u_ring_reset_sync.g_stretch.stretched"]
reason = "each domain's reset state, synchronised into the other side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet_op", "u_ring_node.packet_body"]
to = ["u_ring_node.reg_write", "u_ring_node.reg_address", "u_ring_node.reg_wdata"]
reason = "the access is held from before the request rises until the acknowledge is seen, and the core side captures it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reply_error", "u_ring_node.reply_data"]
to = ["u_ring_node.packet_body", "u_ring_node.response_status"]
reason = "the reply is held from before the acknowledge rises until the request falls, and the ring side captures it on the synchronised acknowledge"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_stage", "u_core_reset_sync.clocked_stage"]
reason = "the core reset asserts asynchronously and is released and re-timed by two flop pairs"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage", "u_ring_reset_sync.clocked_stage"]
reason = "the ring reset asserts asynchronously and is released and re-timed by two flop pairs"

# Ends of the ring-clock scan chains
[[crossing]]
scheme = "static"
from = ["u_ring_node.packet_body[26]", "u_slice_ne.scan_out[3]", "u_slice_nw.scan_out[3]", "u_slice_se.scan_out[3]", "u_slice_sw.scan_out[3]"]
to = ["scan_out"]
reason = "the last flops of the ring-clock scan chains reach scan_out, which carries data only in scan shift"
