# ===========================================================================
# acq_top_lp.toml : sign-off configuration of the top level
# ===========================================================================

# The feed points are written by scripts/power_sources.py from the layout's
# DEF, so they follow the straps whenever the floorplan changes.
include = ["signoff/acq_top_lp.limits.toml", "signoff/acq_top.power.toml"]
design  = "designs/acq_top.json"

# The partition's views come from its routed layout; CI points this at
# views written from the placed partition (-D views=...).
[vars]
views = "build/views"

[files]
synth = "build/synth/acq_top/acq_top.v"
def   = "build/flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.def"
gds   = "build/flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.gds"

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The kit's own cell library release, which synthesis and the layout flow
# read too, in place of the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acq_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# In function the scan ports are timed like the east ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift the tester drives and strobes the functional ports within 10 ns
# of scan_clk, as it does the chains, and holds the resets high.
[[timing.port]]
name      = ["core_rst_n", "l1_rst_n", "l5_rst_n", "l1_data*", "l5_data*", "trk_*", "cmd_*", "rpt_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name   = ["core_clk", "scan_clk", "l1_fclk", "l5_fclk", "core_rst_n", "l1_rst_n", "l5_rst_n", "scan_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name   = "acq_subband"
lef    = "$views/acq_subband.lef"
gds    = "$views/acq_subband.gds"
lib    = { slow = "$views/acq_subband_slow.lib", typical = "$views/acq_subband_typ.lib", fast = "$views/acq_subband_fast.lib" }
report = "build/signoff/acq_subband_lp/report.json"

# ---------------------------------------------------------------------------
# Schedule tests
# ---------------------------------------------------------------------------

# Back-to-back hypotheses at K = 1 and a queue of them at K = 2, at the
# top's pins, against the model's reports, a STOP against the end of a
# peak scan, and block placement at small spacings. The partition checker
# is bound to every acq_subband instance that the build keeps as a module.
[[extra_bench]]
top      = "schedule_tb"
files    = ["tb/acq_tb_pkg.sv", "tb/lane_agent.sv", "tb/report_sink.sv", "tests/top/partition_checker.sv",
            "tests/top/schedule_tb.sv"]
plusargs = ["+test=queue_k1", "+test=queue_k2", "+test=stop_race", "+test=k2_spacing"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The stitch also joins each partition's scan inputs, which synthesis left
# tied, to the top's chains. With scan_en low the partition ignores them,
# so they are held in the comparison as the synthesized netlist ties them.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "acq_subband/scan_in*" = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# ---------------------------------------------------------------------------
# Pin timing
# ---------------------------------------------------------------------------

# The lane capture flops sit at the west pins on the forwarded clocks' own
# short trees (about 0.6 ns), so that data and clock meet within 0.8 ns.
# In mode shift the same trees carry scan_clk, and these flops then read
# about 1.4 ns ahead of the mean of the core tree.
[[timing.offset]]
name   = ["u_l1_capture.*", "u_l5_capture.*"]
reason = "lane capture flops on the forwarded clocks' short trees for pin timing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*.write_gray"]
reason = "lane FIFO write pointer in Gray code, two flops in core_clk"

[[crossing]]
scheme = "qualified"
from   = ["*.storage*"]
reason = "lane FIFO words, read only once the synchronized pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["l1_rst_n", "l5_rst_n"]
to     = ["*.u_lane_reset_sync.stage1*"]
modes  = ["func"]
reason = "a lane reset reaches the FIFO read side through a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "l1_rst_n", "l5_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released by a reset synchronizer in each domain"
