# Salon-VOQ core: settings of both core revisions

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

# Core outline of release 1.2: four slices with their rows at 53%, the
# spine at 50% for the top's own cells, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 59397.0

# Supply feed points on the M9 mesh, at each crossing of the rail's M8 and M9
# straps under a bump's pad, on a 40 um pitch for each rail, as written by the
# top's power-grid stage (build/voq_core/reports/power_sources.toml), which
# generates them from the outline and the straps
[power]
sources.VDD = [["M9", 10.988, 8.740], ["M9", 10.988, 18.740], ["M9", 20.988, 8.740], ["M9", 20.988, 18.740], ["M9", 50.988, 8.740], ["M9", 50.988, 18.740], ["M9", 60.988, 8.740], ["M9", 60.988, 18.740], ["M9", 90.988, 8.740], ["M9", 90.988, 18.740], ["M9", 100.988, 8.740], ["M9", 100.988, 18.740], ["M9", 130.988, 8.740], ["M9", 130.988, 18.740], ["M9", 140.988, 8.740], ["M9", 140.988, 18.740], ["M9", 170.988, 8.740], ["M9", 170.988, 18.740], ["M9", 180.988, 8.740], ["M9", 180.988, 18.740], ["M9", 210.988, 8.740], ["M9", 210.988, 18.740], ["M9", 220.988, 8.740], ["M9", 220.988, 18.740], ["M9", 250.988, 8.740], ["M9", 250.988, 18.740], ["M9", 260.988, 8.740], ["M9", 260.988, 18.740], ["M9", 10.988, 48.740], ["M9", 10.988, 58.740], ["M9", 20.988, 48.740], ["M9", 20.988, 58.740], ["M9", 50.988, 48.740], ["M9", 50.988, 58.740], ["M9", 60.988, 48.740], ["M9", 60.988, 58.740], ["M9", 90.988, 48.740], ["M9", 90.988, 58.740], ["M9", 100.988, 48.740], ["M9", 100.988, 58.740], ["M9", 130.988, 48.740], ["M9", 130.988, 58.740], ["M9", 140.988, 48.740], ["M9", 140.988, 58.740], ["M9", 170.988, 48.740], ["M9", 170.988, 58.740], ["M9", 180.988, 48.740], ["M9", 180.988, 58.740], ["M9", 210.988, 48.740], ["M9", 210.988, 58.740], ["M9", 220.988, 48.740], ["M9", 220.988, 58.740], ["M9", 250.988, 48.740], ["M9", 250.988, 58.740], ["M9", 260.988, 48.740], ["M9", 260.988, 58.740], ["M9", 10.988, 88.740], ["M9", 10.988, 98.740], ["M9", 20.988, 88.740], ["M9", 20.988, 98.740], ["M9", 50.988, 88.740], ["M9", 50.988, 98.740], ["M9", 60.988, 88.740], ["M9", 60.988, 98.740], ["M9", 90.988, 88.740], ["M9", 90.988, 98.740], ["M9", 100.988, 88.740], ["M9", 100.988, 98.740], ["M9", 130.988, 88.740], ["M9", 130.988, 98.740], ["M9", 140.988, 88.740], ["M9", 140.988, 98.740], ["M9", 170.988, 88.740], ["M9", 170.988, 98.740], ["M9", 180.988, 88.740], ["M9", 180.988, 98.740], ["M9", 210.988, 88.740], ["M9", 210.988, 98.740], ["M9", 220.988, 88.740], ["M9", 220.988, 98.740], ["M9", 250.988, 88.740], ["M9", 250.988, 98.740], ["M9", 260.988, 88.740], ["M9", 260.988, 98.740], ["M9", 10.988, 128.740], ["M9", 10.988, 138.740], ["M9", 20.988, 128.740], ["M9", 20.988, 138.740], ["M9", 50.988, 128.740], ["M9", 50.988, 138.740], ["M9", 60.988, 128.740], ["M9", 60.988, 138.740], ["M9", 90.988, 128.740], ["M9", 90.988, 138.740], ["M9", 100.988, 128.740], ["M9", 100.988, 138.740], ["M9", 130.988, 128.740], ["M9", 130.988, 138.740], ["M9", 140.988, 128.740], ["M9", 140.988, 138.740], ["M9", 170.988, 128.740], ["M9", 170.988, 138.740], ["M9", 180.988, 128.740], ["M9", 180.988, 138.740], ["M9", 210.988, 128.740], ["M9", 210.988, 138.740], ["M9", 220.988, 128.740], ["M9", 220.988, 138.740], ["M9", 250.988, 128.740], ["M9", 250.988, 138.740], ["M9", 260.988, 128.740], ["M9", 260.988, 138.740], ["M9", 10.988, 168.740], ["M9", 10.988, 178.740], ["M9", 20.988, 168.740], ["M9", 20.988, 178.740], ["M9", 50.988, 168.740], ["M9", 50.988, 178.740], ["M9", 60.988, 168.740], ["M9", 60.988, 178.740], ["M9", 90.988, 168.740], ["M9", 90.988, 178.740], ["M9", 100.988, 168.740], ["M9", 100.988, 178.740], ["M9", 130.988, 168.740], ["M9", 130.988, 178.740], ["M9", 140.988, 168.740], ["M9", 140.988, 178.740], ["M9", 170.988, 168.740], ["M9", 170.988, 178.740], ["M9", 180.988, 168.740], ["M9", 180.988, 178.740], ["M9", 210.988, 168.740], ["M9", 210.988, 178.740], ["M9", 220.988, 168.740], ["M9", 220.988, 178.740], ["M9", 250.988, 168.740], ["M9", 250.988, 178.740], ["M9", 260.988, 168.740], ["M9", 260.988, 178.740], ["M9", 10.988, 208.740], ["M9", 10.988, 218.740], ["M9", 20.988, 208.740], ["M9", 20.988, 218.740], ["M9", 50.988, 208.740], ["M9", 50.988, 218.740], ["M9", 60.988, 208.740], ["M9", 60.988, 218.740], ["M9", 90.988, 208.740], ["M9", 90.988, 218.740], ["M9", 100.988, 208.740], ["M9", 100.988, 218.740], ["M9", 130.988, 208.740], ["M9", 130.988, 218.740], ["M9", 140.988, 208.740], ["M9", 140.988, 218.740], ["M9", 170.988, 208.740], ["M9", 170.988, 218.740], ["M9", 180.988, 208.740], ["M9", 180.988, 218.740], ["M9", 210.988, 208.740], ["M9", 210.988, 218.740], ["M9", 220.988, 208.740], ["M9", 220.988, 218.740], ["M9", 250.988, 208.740], ["M9", 250.988, 218.740], ["M9", 260.988, 208.740], ["M9", 260.988, 218.740]]
sources.VSS = [["M9", 25.988, 23.740], ["M9", 25.988, 33.740], ["M9", 35.988, 23.740], ["M9", 35.988, 33.740], ["M9", 65.988, 23.740], ["M9", 65.988, 33.740], ["M9", 75.988, 23.740], ["M9", 75.988, 33.740], ["M9", 105.988, 23.740], ["M9", 105.988, 33.740], ["M9", 115.988, 23.740], ["M9", 115.988, 33.740], ["M9", 145.988, 23.740], ["M9", 145.988, 33.740], ["M9", 155.988, 23.740], ["M9", 155.988, 33.740], ["M9", 185.988, 23.740], ["M9", 185.988, 33.740], ["M9", 195.988, 23.740], ["M9", 195.988, 33.740], ["M9", 225.988, 23.740], ["M9", 225.988, 33.740], ["M9", 235.988, 23.740], ["M9", 235.988, 33.740], ["M9", 25.988, 63.740], ["M9", 25.988, 73.740], ["M9", 35.988, 63.740], ["M9", 35.988, 73.740], ["M9", 65.988, 63.740], ["M9", 65.988, 73.740], ["M9", 75.988, 63.740], ["M9", 75.988, 73.740], ["M9", 105.988, 63.740], ["M9", 105.988, 73.740], ["M9", 115.988, 63.740], ["M9", 115.988, 73.740], ["M9", 145.988, 63.740], ["M9", 145.988, 73.740], ["M9", 155.988, 63.740], ["M9", 155.988, 73.740], ["M9", 185.988, 63.740], ["M9", 185.988, 73.740], ["M9", 195.988, 63.740], ["M9", 195.988, 73.740], ["M9", 225.988, 63.740], ["M9", 225.988, 73.740], ["M9", 235.988, 63.740], ["M9", 235.988, 73.740], ["M9", 25.988, 103.740], ["M9", 25.988, 113.740], ["M9", 35.988, 103.740], ["M9", 35.988, 113.740], ["M9", 65.988, 103.740], ["M9", 65.988, 113.740], ["M9", 75.988, 103.740], ["M9", 75.988, 113.740], ["M9", 105.988, 103.740], ["M9", 105.988, 113.740], ["M9", 115.988, 103.740], ["M9", 115.988, 113.740], ["M9", 145.988, 103.740], ["M9", 145.988, 113.740], ["M9", 155.988, 103.740], ["M9", 155.988, 113.740], ["M9", 185.988, 103.740], ["M9", 185.988, 113.740], ["M9", 195.988, 103.740], ["M9", 195.988, 113.740], ["M9", 225.988, 103.740], ["M9", 225.988, 113.740], ["M9", 235.988, 103.740], ["M9", 235.988, 113.740], ["M9", 25.988, 143.740], ["M9", 25.988, 153.740], ["M9", 35.988, 143.740], ["M9", 35.988, 153.740], ["M9", 65.988, 143.740], ["M9", 65.988, 153.740], ["M9", 75.988, 143.740], ["M9", 75.988, 153.740], ["M9", 105.988, 143.740], ["M9", 105.988, 153.740], ["M9", 115.988, 143.740], ["M9", 115.988, 153.740], ["M9", 145.988, 143.740], ["M9", 145.988, 153.740], ["M9", 155.988, 143.740], ["M9", 155.988, 153.740], ["M9", 185.988, 143.740], ["M9", 185.988, 153.740], ["M9", 195.988, 143.740], ["M9", 195.988, 153.740], ["M9", 225.988, 143.740], ["M9", 225.988, 153.740], ["M9", 235.988, 143.740], ["M9", 235.988, 153.740], ["M9", 25.988, 183.740], ["M9", 25.988, 193.740], ["M9", 35.988, 183.740], ["M9", 35.988, 193.740], ["M9", 65.988, 183.740], ["M9", 65.988, 193.740], ["M9", 75.988, 183.740], ["M9", 75.988, 193.740], ["M9", 105.988, 183.740], ["M9", 105.988, 193.740], ["M9", 115.988, 183.740], ["M9", 115.988, 193.740], ["M9", 145.988, 183.740], ["M9", 145.988, 193.740], ["M9", 155.988, 183.740], ["M9", 155.988, 193.740], ["M9", 185.988, 183.740], ["M9", 185.988, 193.740], ["M9", 195.988, 183.740], ["M9", 195.988, 193.740], ["M9", 225.988, 183.740], ["M9", 225.988, 193.740], ["M9", 235.988, 183.740], ["M9", 235.988, 193.740]]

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
reason = "each side's ready state, which its own reset clears and which on the core side rises only once its level has initialised, synchronised into the other side of the handshake"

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
