# Core revision 2 as the ECO on release 1.2's routed core. It runs at release
# 1.3's build commit, with flow/eco.mk, which the Makefile no longer includes.

include = ["signoff/voq_core.limits.toml", "signoff/voq_core.common.toml"]
design = "designs/voq_core_eco.json"

# Revision 2: the RTL and testbench patched in the build folder, the patched
# RTL synthesized, and the ECO layout made from the routed core of release 1.2
[files]
synth = "build/voq_core_eco/1_synth.v"
def = "build/voq_core_eco/6_final.def"
gds = "build/voq_core_eco/6_final.gds"

# Start of the ECO: the routed core of release 1.2
[frozen]
start = "build/voq_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Own targets of the ECO, at twice the estimate from the change: 61 logic
# cells and about 20 repair buffers, 61 new nets and 72 nets that gain or
# lose a pin. No start cell may move or change size.
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 270

# A planted fault: the local path of weight 0 is picked while fabric offers
# wait
[[fault]]
patch = "tests/faults/zero_weight_picked.patch"
build = "make eco-source"
fails = "bench:run/test=errors,priority"

# Hand-off views of the released core revision, written by make handoff
[[rebuilt]]
committed = "handoff/voq_core.lef"
built = "build/handoff/voq_core.lef"

[[rebuilt]]
committed = "handoff/voq_core_*.lib"
built = "build/handoff/voq_core_*.lib"
