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
