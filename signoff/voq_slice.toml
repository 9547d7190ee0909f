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
name = ["core_reset", "enq_valid", "enq_index*", "enq_length*", "fgrant_*", "lgrant_*", "fcredit", "lcredit", "port_held*", "creq_credit", "enq_credit", "foffer_*", "loffer_*", "creq_valid", "creq_index*", "creq_state*", "ready"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_reset", "ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
