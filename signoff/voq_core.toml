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
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/eligibility_loop_hold.patch"
fails = "bench:run/test=loop"

[[fault]]
patch = "tests/faults/dequeue_half_rate.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/waiting_total_off.patch"
fails = "bench:run/test=shaping"

[[fault]]
patch = "tests/faults/waiting_offers_unlimited.patch"
fails = "bench:run/test=shaping_ports"

# Supply feed points on the M9 mesh, at each crossing of the rail's M8 and M9
# straps under a bump's pad, on a 40 um pitch for each rail, as written by the
# top's power-grid stage (build/voq_core/reports/power_sources.toml)
[power]
sources.VDD = [["M9", 7.000, 17.000], ["M9", 17.000, 17.000], ["M9", 47.000, 17.000], ["M9", 57.000, 17.000], ["M9", 87.000, 17.000], ["M9", 97.000, 17.000], ["M9", 127.000, 17.000], ["M9", 137.000, 17.000], ["M9", 167.000, 17.000], ["M9", 177.000, 17.000], ["M9", 207.000, 17.000], ["M9", 217.000, 17.000], ["M9", 247.000, 17.000], ["M9", 257.000, 17.000], ["M9", 7.000, 57.000], ["M9", 17.000, 57.000], ["M9", 47.000, 57.000], ["M9", 57.000, 57.000], ["M9", 87.000, 57.000], ["M9", 97.000, 57.000], ["M9", 127.000, 57.000], ["M9", 137.000, 57.000], ["M9", 167.000, 57.000], ["M9", 177.000, 57.000], ["M9", 207.000, 57.000], ["M9", 217.000, 57.000], ["M9", 247.000, 57.000], ["M9", 257.000, 57.000], ["M9", 7.000, 97.000], ["M9", 17.000, 97.000], ["M9", 47.000, 97.000], ["M9", 57.000, 97.000], ["M9", 87.000, 97.000], ["M9", 97.000, 97.000], ["M9", 127.000, 97.000], ["M9", 137.000, 97.000], ["M9", 167.000, 97.000], ["M9", 177.000, 97.000], ["M9", 207.000, 97.000], ["M9", 217.000, 97.000], ["M9", 247.000, 97.000], ["M9", 257.000, 97.000], ["M9", 7.000, 137.000], ["M9", 17.000, 137.000], ["M9", 47.000, 137.000], ["M9", 57.000, 137.000], ["M9", 87.000, 137.000], ["M9", 97.000, 137.000], ["M9", 127.000, 137.000], ["M9", 137.000, 137.000], ["M9", 167.000, 137.000], ["M9", 177.000, 137.000], ["M9", 207.000, 137.000], ["M9", 217.000, 137.000], ["M9", 247.000, 137.000], ["M9", 257.000, 137.000], ["M9", 7.000, 177.000], ["M9", 17.000, 177.000], ["M9", 47.000, 177.000], ["M9", 57.000, 177.000], ["M9", 87.000, 177.000], ["M9", 97.000, 177.000], ["M9", 127.000, 177.000], ["M9", 137.000, 177.000], ["M9", 167.000, 177.000], ["M9", 177.000, 177.000], ["M9", 207.000, 177.000], ["M9", 217.000, 177.000], ["M9", 247.000, 177.000], ["M9", 257.000, 177.000], ["M9", 7.000, 217.000], ["M9", 17.000, 217.000], ["M9", 47.000, 217.000], ["M9", 57.000, 217.000], ["M9", 87.000, 217.000], ["M9", 97.000, 217.000], ["M9", 127.000, 217.000], ["M9", 137.000, 217.000], ["M9", 167.000, 217.000], ["M9", 177.000, 217.000], ["M9", 207.000, 217.000], ["M9", 217.000, 217.000], ["M9", 247.000, 217.000], ["M9", 257.000, 217.000]]
sources.VSS = [["M9", 22.000, 32.000], ["M9", 22.000, 42.000], ["M9", 32.000, 32.000], ["M9", 32.000, 42.000], ["M9", 62.000, 32.000], ["M9", 62.000, 42.000], ["M9", 72.000, 32.000], ["M9", 72.000, 42.000], ["M9", 102.000, 32.000], ["M9", 102.000, 42.000], ["M9", 112.000, 32.000], ["M9", 112.000, 42.000], ["M9", 142.000, 32.000], ["M9", 142.000, 42.000], ["M9", 152.000, 32.000], ["M9", 152.000, 42.000], ["M9", 182.000, 32.000], ["M9", 182.000, 42.000], ["M9", 192.000, 32.000], ["M9", 192.000, 42.000], ["M9", 222.000, 32.000], ["M9", 222.000, 42.000], ["M9", 232.000, 32.000], ["M9", 232.000, 42.000], ["M9", 262.000, 32.000], ["M9", 262.000, 42.000], ["M9", 272.000, 32.000], ["M9", 272.000, 42.000], ["M9", 22.000, 72.000], ["M9", 22.000, 82.000], ["M9", 32.000, 72.000], ["M9", 32.000, 82.000], ["M9", 62.000, 72.000], ["M9", 62.000, 82.000], ["M9", 72.000, 72.000], ["M9", 72.000, 82.000], ["M9", 102.000, 72.000], ["M9", 102.000, 82.000], ["M9", 112.000, 72.000], ["M9", 112.000, 82.000], ["M9", 142.000, 72.000], ["M9", 142.000, 82.000], ["M9", 152.000, 72.000], ["M9", 152.000, 82.000], ["M9", 182.000, 72.000], ["M9", 182.000, 82.000], ["M9", 192.000, 72.000], ["M9", 192.000, 82.000], ["M9", 222.000, 72.000], ["M9", 222.000, 82.000], ["M9", 232.000, 72.000], ["M9", 232.000, 82.000], ["M9", 262.000, 72.000], ["M9", 262.000, 82.000], ["M9", 272.000, 72.000], ["M9", 272.000, 82.000], ["M9", 22.000, 112.000], ["M9", 22.000, 122.000], ["M9", 32.000, 112.000], ["M9", 32.000, 122.000], ["M9", 62.000, 112.000], ["M9", 62.000, 122.000], ["M9", 72.000, 112.000], ["M9", 72.000, 122.000], ["M9", 102.000, 112.000], ["M9", 102.000, 122.000], ["M9", 112.000, 112.000], ["M9", 112.000, 122.000], ["M9", 142.000, 112.000], ["M9", 142.000, 122.000], ["M9", 152.000, 112.000], ["M9", 152.000, 122.000], ["M9", 182.000, 112.000], ["M9", 182.000, 122.000], ["M9", 192.000, 112.000], ["M9", 192.000, 122.000], ["M9", 222.000, 112.000], ["M9", 222.000, 122.000], ["M9", 232.000, 112.000], ["M9", 232.000, 122.000], ["M9", 262.000, 112.000], ["M9", 262.000, 122.000], ["M9", 272.000, 112.000], ["M9", 272.000, 122.000], ["M9", 22.000, 152.000], ["M9", 22.000, 162.000], ["M9", 32.000, 152.000], ["M9", 32.000, 162.000], ["M9", 62.000, 152.000], ["M9", 62.000, 162.000], ["M9", 72.000, 152.000], ["M9", 72.000, 162.000], ["M9", 102.000, 152.000], ["M9", 102.000, 162.000], ["M9", 112.000, 152.000], ["M9", 112.000, 162.000], ["M9", 142.000, 152.000], ["M9", 142.000, 162.000], ["M9", 152.000, 152.000], ["M9", 152.000, 162.000], ["M9", 182.000, 152.000], ["M9", 182.000, 162.000], ["M9", 192.000, 152.000], ["M9", 192.000, 162.000], ["M9", 222.000, 152.000], ["M9", 222.000, 162.000], ["M9", 232.000, 152.000], ["M9", 232.000, 162.000], ["M9", 262.000, 152.000], ["M9", 262.000, 162.000], ["M9", 272.000, 152.000], ["M9", 272.000, 162.000], ["M9", 22.000, 192.000], ["M9", 22.000, 202.000], ["M9", 32.000, 192.000], ["M9", 32.000, 202.000], ["M9", 62.000, 192.000], ["M9", 62.000, 202.000], ["M9", 72.000, 192.000], ["M9", 72.000, 202.000], ["M9", 102.000, 192.000], ["M9", 102.000, 202.000], ["M9", 112.000, 192.000], ["M9", 112.000, 202.000], ["M9", 142.000, 192.000], ["M9", 142.000, 202.000], ["M9", 152.000, 192.000], ["M9", 152.000, 202.000], ["M9", 182.000, 192.000], ["M9", 182.000, 202.000], ["M9", 192.000, 192.000], ["M9", 192.000, 202.000], ["M9", 222.000, 192.000], ["M9", 222.000, 202.000], ["M9", 232.000, 192.000], ["M9", 232.000, 202.000], ["M9", 262.000, 192.000], ["M9", 262.000, 202.000], ["M9", 272.000, 192.000], ["M9", 272.000, 202.000]]

# Hand-off views, written by make handoff from the routed core
[[rebuilt]]
committed = "handoff/voq_core.lef"
built = "build/handoff/voq_core.lef"

[[rebuilt]]
committed = "handoff/voq_core_*.lib"
built = "build/handoff/voq_core_*.lib"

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
gated_by = ["core_reset_node", "ring_reset_node"]
reason = "the four-phase handshake of a ring access, through voq_sync, whose stages clear with their own domain's reset"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_ready", "u_ring_node.ring_ready"]
gated_by = ["core_reset_node", "ring_reset_node"]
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
from = ["u_ring_node.ring_out_frame", "u_slice_*.scan_out[7]"]
to = ["scan_out[7]", "scan_out[15]", "scan_out[23]", "scan_out[31]", "scan_out[39]"]
reason = "each ring-clock scan chain ends, by construction of the stitching, on its ring node's output frame register, and leaves on the highest scan output of its level (slice chain 7, top chain 39), which carries data only in scan shift"
