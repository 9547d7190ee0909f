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

# Core outline as derived: four slices with their rows at 53%, the spine at
# 50% for the top's own cells, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 61726.0

# Supply feed points on the M9 mesh, at each crossing of the rail's M8 and M9
# straps under a bump's pad, on a 40 um pitch for each rail, as written by the
# top's power-grid stage (build/voq_core/reports/power_sources.toml), which
# generates them from the outline and the straps
[power]
sources.VDD = [["M9", 13.580, 10.900], ["M9", 13.580, 20.900], ["M9", 23.580, 10.900], ["M9", 23.580, 20.900], ["M9", 53.580, 10.900], ["M9", 53.580, 20.900], ["M9", 63.580, 10.900], ["M9", 63.580, 20.900], ["M9", 93.580, 10.900], ["M9", 93.580, 20.900], ["M9", 103.580, 10.900], ["M9", 103.580, 20.900], ["M9", 133.580, 10.900], ["M9", 133.580, 20.900], ["M9", 143.580, 10.900], ["M9", 143.580, 20.900], ["M9", 173.580, 10.900], ["M9", 173.580, 20.900], ["M9", 183.580, 10.900], ["M9", 183.580, 20.900], ["M9", 213.580, 10.900], ["M9", 213.580, 20.900], ["M9", 223.580, 10.900], ["M9", 223.580, 20.900], ["M9", 253.580, 10.900], ["M9", 253.580, 20.900], ["M9", 263.580, 10.900], ["M9", 263.580, 20.900], ["M9", 13.580, 50.900], ["M9", 13.580, 60.900], ["M9", 23.580, 50.900], ["M9", 23.580, 60.900], ["M9", 53.580, 50.900], ["M9", 53.580, 60.900], ["M9", 63.580, 50.900], ["M9", 63.580, 60.900], ["M9", 93.580, 50.900], ["M9", 93.580, 60.900], ["M9", 103.580, 50.900], ["M9", 103.580, 60.900], ["M9", 133.580, 50.900], ["M9", 133.580, 60.900], ["M9", 143.580, 50.900], ["M9", 143.580, 60.900], ["M9", 173.580, 50.900], ["M9", 173.580, 60.900], ["M9", 183.580, 50.900], ["M9", 183.580, 60.900], ["M9", 213.580, 50.900], ["M9", 213.580, 60.900], ["M9", 223.580, 50.900], ["M9", 223.580, 60.900], ["M9", 253.580, 50.900], ["M9", 253.580, 60.900], ["M9", 263.580, 50.900], ["M9", 263.580, 60.900], ["M9", 13.580, 90.900], ["M9", 13.580, 100.900], ["M9", 23.580, 90.900], ["M9", 23.580, 100.900], ["M9", 53.580, 90.900], ["M9", 53.580, 100.900], ["M9", 63.580, 90.900], ["M9", 63.580, 100.900], ["M9", 93.580, 90.900], ["M9", 93.580, 100.900], ["M9", 103.580, 90.900], ["M9", 103.580, 100.900], ["M9", 133.580, 90.900], ["M9", 133.580, 100.900], ["M9", 143.580, 90.900], ["M9", 143.580, 100.900], ["M9", 173.580, 90.900], ["M9", 173.580, 100.900], ["M9", 183.580, 90.900], ["M9", 183.580, 100.900], ["M9", 213.580, 90.900], ["M9", 213.580, 100.900], ["M9", 223.580, 90.900], ["M9", 223.580, 100.900], ["M9", 253.580, 90.900], ["M9", 253.580, 100.900], ["M9", 263.580, 90.900], ["M9", 263.580, 100.900], ["M9", 13.580, 130.900], ["M9", 13.580, 140.900], ["M9", 23.580, 130.900], ["M9", 23.580, 140.900], ["M9", 53.580, 130.900], ["M9", 53.580, 140.900], ["M9", 63.580, 130.900], ["M9", 63.580, 140.900], ["M9", 93.580, 130.900], ["M9", 93.580, 140.900], ["M9", 103.580, 130.900], ["M9", 103.580, 140.900], ["M9", 133.580, 130.900], ["M9", 133.580, 140.900], ["M9", 143.580, 130.900], ["M9", 143.580, 140.900], ["M9", 173.580, 130.900], ["M9", 173.580, 140.900], ["M9", 183.580, 130.900], ["M9", 183.580, 140.900], ["M9", 213.580, 130.900], ["M9", 213.580, 140.900], ["M9", 223.580, 130.900], ["M9", 223.580, 140.900], ["M9", 253.580, 130.900], ["M9", 253.580, 140.900], ["M9", 263.580, 130.900], ["M9", 263.580, 140.900], ["M9", 13.580, 170.900], ["M9", 13.580, 180.900], ["M9", 23.580, 170.900], ["M9", 23.580, 180.900], ["M9", 53.580, 170.900], ["M9", 53.580, 180.900], ["M9", 63.580, 170.900], ["M9", 63.580, 180.900], ["M9", 93.580, 170.900], ["M9", 93.580, 180.900], ["M9", 103.580, 170.900], ["M9", 103.580, 180.900], ["M9", 133.580, 170.900], ["M9", 133.580, 180.900], ["M9", 143.580, 170.900], ["M9", 143.580, 180.900], ["M9", 173.580, 170.900], ["M9", 173.580, 180.900], ["M9", 183.580, 170.900], ["M9", 183.580, 180.900], ["M9", 213.580, 170.900], ["M9", 213.580, 180.900], ["M9", 223.580, 170.900], ["M9", 223.580, 180.900], ["M9", 253.580, 170.900], ["M9", 253.580, 180.900], ["M9", 263.580, 170.900], ["M9", 263.580, 180.900], ["M9", 13.580, 210.900], ["M9", 13.580, 220.900], ["M9", 23.580, 210.900], ["M9", 23.580, 220.900], ["M9", 53.580, 210.900], ["M9", 53.580, 220.900], ["M9", 63.580, 210.900], ["M9", 63.580, 220.900], ["M9", 93.580, 210.900], ["M9", 93.580, 220.900], ["M9", 103.580, 210.900], ["M9", 103.580, 220.900], ["M9", 133.580, 210.900], ["M9", 133.580, 220.900], ["M9", 143.580, 210.900], ["M9", 143.580, 220.900], ["M9", 173.580, 210.900], ["M9", 173.580, 220.900], ["M9", 183.580, 210.900], ["M9", 183.580, 220.900], ["M9", 213.580, 210.900], ["M9", 213.580, 220.900], ["M9", 223.580, 210.900], ["M9", 223.580, 220.900], ["M9", 253.580, 210.900], ["M9", 253.580, 220.900], ["M9", 263.580, 210.900], ["M9", 263.580, 220.900]]
sources.VSS = [["M9", 28.580, 25.900], ["M9", 28.580, 35.900], ["M9", 38.580, 25.900], ["M9", 38.580, 35.900], ["M9", 68.580, 25.900], ["M9", 68.580, 35.900], ["M9", 78.580, 25.900], ["M9", 78.580, 35.900], ["M9", 108.580, 25.900], ["M9", 108.580, 35.900], ["M9", 118.580, 25.900], ["M9", 118.580, 35.900], ["M9", 148.580, 25.900], ["M9", 148.580, 35.900], ["M9", 158.580, 25.900], ["M9", 158.580, 35.900], ["M9", 188.580, 25.900], ["M9", 188.580, 35.900], ["M9", 198.580, 25.900], ["M9", 198.580, 35.900], ["M9", 228.580, 25.900], ["M9", 228.580, 35.900], ["M9", 238.580, 25.900], ["M9", 238.580, 35.900], ["M9", 28.580, 65.900], ["M9", 28.580, 75.900], ["M9", 38.580, 65.900], ["M9", 38.580, 75.900], ["M9", 68.580, 65.900], ["M9", 68.580, 75.900], ["M9", 78.580, 65.900], ["M9", 78.580, 75.900], ["M9", 108.580, 65.900], ["M9", 108.580, 75.900], ["M9", 118.580, 65.900], ["M9", 118.580, 75.900], ["M9", 148.580, 65.900], ["M9", 148.580, 75.900], ["M9", 158.580, 65.900], ["M9", 158.580, 75.900], ["M9", 188.580, 65.900], ["M9", 188.580, 75.900], ["M9", 198.580, 65.900], ["M9", 198.580, 75.900], ["M9", 228.580, 65.900], ["M9", 228.580, 75.900], ["M9", 238.580, 65.900], ["M9", 238.580, 75.900], ["M9", 28.580, 105.900], ["M9", 28.580, 115.900], ["M9", 38.580, 105.900], ["M9", 38.580, 115.900], ["M9", 68.580, 105.900], ["M9", 68.580, 115.900], ["M9", 78.580, 105.900], ["M9", 78.580, 115.900], ["M9", 108.580, 105.900], ["M9", 108.580, 115.900], ["M9", 118.580, 105.900], ["M9", 118.580, 115.900], ["M9", 148.580, 105.900], ["M9", 148.580, 115.900], ["M9", 158.580, 105.900], ["M9", 158.580, 115.900], ["M9", 188.580, 105.900], ["M9", 188.580, 115.900], ["M9", 198.580, 105.900], ["M9", 198.580, 115.900], ["M9", 228.580, 105.900], ["M9", 228.580, 115.900], ["M9", 238.580, 105.900], ["M9", 238.580, 115.900], ["M9", 28.580, 145.900], ["M9", 28.580, 155.900], ["M9", 38.580, 145.900], ["M9", 38.580, 155.900], ["M9", 68.580, 145.900], ["M9", 68.580, 155.900], ["M9", 78.580, 145.900], ["M9", 78.580, 155.900], ["M9", 108.580, 145.900], ["M9", 108.580, 155.900], ["M9", 118.580, 145.900], ["M9", 118.580, 155.900], ["M9", 148.580, 145.900], ["M9", 148.580, 155.900], ["M9", 158.580, 145.900], ["M9", 158.580, 155.900], ["M9", 188.580, 145.900], ["M9", 188.580, 155.900], ["M9", 198.580, 145.900], ["M9", 198.580, 155.900], ["M9", 228.580, 145.900], ["M9", 228.580, 155.900], ["M9", 238.580, 145.900], ["M9", 238.580, 155.900], ["M9", 28.580, 185.900], ["M9", 28.580, 195.900], ["M9", 38.580, 185.900], ["M9", 38.580, 195.900], ["M9", 68.580, 185.900], ["M9", 68.580, 195.900], ["M9", 78.580, 185.900], ["M9", 78.580, 195.900], ["M9", 108.580, 185.900], ["M9", 108.580, 195.900], ["M9", 118.580, 185.900], ["M9", 118.580, 195.900], ["M9", 148.580, 185.900], ["M9", 148.580, 195.900], ["M9", 158.580, 185.900], ["M9", 158.580, 195.900], ["M9", 188.580, 185.900], ["M9", 188.580, 195.900], ["M9", 198.580, 185.900], ["M9", 198.580, 195.900], ["M9", 228.580, 185.900], ["M9", 228.580, 195.900], ["M9", 238.580, 185.900], ["M9", 238.580, 195.900]]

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
