# Salon-VOQ core: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# enqueue reports and grants: the packet buffer and fabric receiver adjoin
[[timing.port]]
name = ["enq_*", "fgrant_*", "lgrant_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# dequeue commands
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# credit requests: the fabric interface is across the die
[[timing.port]]
name = ["creq_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_dequeue_per_cycle"
min = 1.0

[[goal]]
figure = "bench_grant_to_dequeue_cycles"
max = 12.0

[[goal]]
figure = "bench_eligibility_loop_cycles"
max = 6.0

# core outline at RTL freeze: four slices at 53% starting utilization,
# the spine and channels, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 65304.0
