include = "signoff/voq_slice.limits.toml"
design = "designs/voq_slice.json"

[files]
synth = "build/voq_slice/1_synth.v"
def = "build/voq_slice/6_final.def"
gds = "build/voq_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Slice port budgets, derived from the floorplan in the slice constraints
[[timing.port]]
name = ["core_reset", "enq_valid", "enq_index*", "enq_length*", "fgrant_*", "lgrant_*", "fcredit", "lcredit", "lcredit_port*", "port_shaped*", "port_over_rate*", "creq_credit", "enq_credit", "foffer_*", "loffer_*", "creq_valid", "creq_index*", "creq_state*", "ready"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_reset"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Hand-off views, written by make handoff from the routed slice
[[rebuilt]]
committed = "handoff/voq_slice.lef"
built = "build/handoff/voq_slice.lef"

[[rebuilt]]
committed = "handoff/voq_slice_*.lib"
built = "build/handoff/voq_slice_*.lib"

# Scan is swapped in and stitched by the layout scripts
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

# Register ring crossings, all inside the ring node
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

# Event buffers' age matrices
[[retimed]]
registers = ["u_fabric_grants.*", "u_local_grants.*", "u_enqueues.*"]
reason = "synthesis drops the constant diagonal of each event buffer's age matrix and merges its mirrored bits; the equivalence proof of the slice netlist against the RTL holds"
