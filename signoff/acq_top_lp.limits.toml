# Moissanite-ACQ top level, full-rate grade with power recovery: the requirements' limits and a power goal
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                    # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.0                # the top's share of 3% per rail; each partition holds 2.0

[routing]
top_layer = "TopMetal1"          # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5               # crossings and asynchronous inputs, within one core_clk period

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5747               # 116.622 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "l1_fclk"
modes = ["func"]
period_ns = 25.7241              # 38.874 MHz, both edges
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "l5_fclk"
modes = ["func"]
period_ns = 25.7241
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz shift
uncertainty_ns = [0.05, 0.25]

# west lanes: valid 3.0 ns either side of each forwarded-clock edge at the pins
[[timing.port]]
name = "l1_data*"
modes = ["func"]
input_ns = [3.0, 9.862]          # half period 12.862 less 3.0
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "l5_data*"
modes = ["func"]
input_ns = [3.0, 9.862]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

# east tracking port
[[timing.port]]
name = "trk_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# east command and report links
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput with one butterfly a cycle in each partition: core cycles from one
# Doppler hypothesis to the next on a stored block (FIGURE hyp_cycles)
[[goal]]
figure = "bench_hyp_cycles"
max = 11000

# outline: partitions at 52% and the top at 50% starting utilization, from the
# full-rate grade's cell areas at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4880000

# power of the block, each partition counted with its own run, on the bench's
# sustained workload at the typical corner: 15% under the full-rate grade's
# 100.41 mW, with the function and schedule unchanged
[[goal]]
figure = "power_mw"
max = 85.0
