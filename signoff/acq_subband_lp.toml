# ===========================================================================
# acq_subband_lp.toml : sign-off configuration of the subband partition
# ===========================================================================

# The feed points are written by scripts/power_sources.py from the layout's
# DEF, at the crossings of the TopMetal1 straps with the chip's TopMetal2.
include = ["signoff/acq_subband_lp.limits.toml", "signoff/acq_subband.power.toml"]
design  = "designs/acq_subband.json"

[files]
synth = "build/synth/acq_subband/acq_subband.v"
def   = "build/flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.def"
gds   = "build/flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.gds"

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
sdc  = ["constraints/acq_subband/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_subband/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is registered at the pins, and the top reaches them from relay
# registers in its band over about 1 mm of wire, so each side gets about
# half the core_clk period.
[[timing.port]]
name      = ["core_rst_n", "sb_*", "cfg_*", "ctl_*", "lag_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift the top drives and samples every port within 10 ns of scan_clk.
[[timing.port]]
name      = ["core_rst_n", "sb_*", "cfg_*", "ctl_*", "lag_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name   = ["core_clk", "scan_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The bench is the top's, whose RTL holds the analysis bank's 512x32. The
# partition's layout has none, but the bench needs the macro's model.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Schedule tests
# ---------------------------------------------------------------------------

# The partition alone at its pins: the product at every d against the
# model, hypothesis and phase times, an abort in each step and around the
# end of a capture, configuration writes under back-pressure, and resets.
[[extra_bench]]
top      = "subband_tb"
files    = ["tests/subband/subband_tb.sv"]
plusargs = ["+test=product +first=-64 +count=64 +issue=top",
            "+test=product +first=0 +count=64 +issue=early",
            "+test=abort",
            "+test=capture_end",
            "+test=config +seed=1",
            "+test=reset"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The partition's resets come from registers of the top, which holds them
# inactive in shift, and it has no clock mux, so scan_mode is read by nothing.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "a port of the interface, unread because the top holds the partition's reset in shift"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
