include = ["signoff/voq_core.limits.toml", "signoff/voq_core.common.toml"]
design = "designs/voq_core.json"

[files]
synth = "build/voq_core/1_synth.v"
def = "build/voq_core/6_final.def"
gds = "build/voq_core/6_final.gds"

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

[[fault]]
patch = "tests/faults/zero_weight_picked.patch"
fails = "bench:run/test=errors,priority"

# Hand-off views of the core, written by make handoff
[[rebuilt]]
committed = "handoff/voq_core.lef"
built = "build/handoff/voq_core.lef"

[[rebuilt]]
committed = "handoff/voq_core_*.lib"
built = "build/handoff/voq_core_*.lib"
