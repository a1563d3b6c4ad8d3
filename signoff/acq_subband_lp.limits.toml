# Moissanite-ACQ subband partition, full-rate grade with power recovery: the requirements' limits and a power goal
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                    # twice the partition's estimate of 15,000

[limits]
ir_drop_pct = 2.0                # the partition's share of 3% per rail; the top holds 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5747               # 116.622 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz shift, on the core_clk port
uncertainty_ns = [0.05, 0.25]

# throughput with one butterfly a cycle: core cycles from one Doppler
# hypothesis to the next on a stored block (FIGURE hyp_cycles)
[[goal]]
figure = "bench_hyp_cycles"
max = 11000

# outline: 52% starting utilization, from the full-rate grade's cell area at
# its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 935000

# power on the bench's sustained workload at the typical corner: 17.5% under
# the full-rate grade's 20.60 mW, with the function and schedule unchanged
[[goal]]
figure = "power_mw"
max = 17.0
