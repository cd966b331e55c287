# ==============================================================================
# cpmd_chip.toml  -  sign-off configuration of the CPM detector chip
# ==============================================================================

include  = "signoff/cpmd_chip.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/final/cpmd_chip.odb"
gds   = "build/flow/final/cpmd_chip.gds"

# The extra rule decks are left out, as at a release of over 10,000 cells.
# On one thread the maximal deck had not ended after two hours at this size.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The pad cells' Liberty joins the kit's at each locked corner.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the locked budgets
# ------------------------------------------------------------------------------

# TAP: TDI and TMS valid 45% of the TCK period after its rising edge, TDO
# launched on the falling edge with 25% of the period outside, in every mode.
# TDO drives 9 pF of board: with the pad's own 0.25 pF that stays inside the
# 10 pF to which the kit characterizes every tri-state pad.
[[timing.port]]
name      = ["tdi", "tms"]
input_pct = [0.0, 45.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name       = ["tdo"]
output_pct = [0.0, 25.0]
load_ff    = 9000.0

# Clock, reset and test pins are driven like every other input.
[[timing.port]]
name   = ["clk", "ring_clk", "tck", "rst_n", "trst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# The forwarded clocks drive the same board load as the data beside them.
[[timing.port]]
name    = ["smp_clk", "llr_clk"]
load_ff = 10000.0

# Scan shift and capture: 40% of the tester period outside the chip, and
# the board loads of the functional modes.
[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"

[[timing.port]]
name    = ["llr_data*", "llr_valid", "llr_msb", "ring_dout"]
modes   = ["shift", "capture"]
load_ff = 10000.0

# The output pads drive the 10 pF board load (tdo 9 pF), beyond their
# Liberty limits of 0.7 to 2.6 pF but inside their delay tables, which reach
# 10 to 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_llr_*/pad", "u_pad_smp_clk/pad", "u_pad_ring_dout/pad", "u_pad_tdo/pad"]
reason = "board load of 10 pF on every output and 9 pF on tdo, inside the pad's delay tables"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flow swaps in scan flops and stitches the chains by placement. Scan-in
# and scan-out share the sample and LLR pins through muxes in the RTL, so no
# port is added or rewired.
[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock domain or edge"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Test clocking comes first in capture mode: test_mode makes rst_n bypass
# the reset synchronizers, so the tester's reset reaches every flop directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes rst_n only with the clocks stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clock_gen.u_reset_sync.*", "u_core.u_ring.u_ring_reset_sync.*", "u_core.u_tap.u_core_reset_sync.*"]
reason = "rst_n asserts at once and releases through a synchronizer in each of the core, ring and TAP domains"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: asynchronous to the TAP's own flops, released while TMS is held high, so the controller stays in Test-Logic-Reset for the edge that follows"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.request", "u_core.u_ring.acknowledge", "u_core.u_tap.request", "u_core.u_tap.taken", "u_core.u_bist.bist_done", "u_core.u_bist.bist_running"]
reason = "toggle handshakes between the ring and the core, the BIST start level from the TAP and its acknowledge back, and the BIST status levels back to the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.config_hold"]
to     = ["u_core.u_ring.shadow"]
reason = "the configuration word is held from the request toggle until the acknowledge returns; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.core_status"]
to     = ["u_core.u_ring.status_hold"]
reason = "the status snapshot is held from the acknowledge toggle until the next request; the ring loads it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_core.u_bist.bist_fail_result"]
to     = ["u_core.u_tap.dr_shift"]
reason = "the fail bits change only while the engine runs and are read after the synchronized done bit is seen"
