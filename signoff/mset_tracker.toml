# ============================================================================
# mset_tracker.toml : sign-off configuration of the tracker partition
# ============================================================================

include = "signoff/mset_tracker.limits.toml"
design  = "designs/mset_tracker.json"

# The flow's work folder; -D work=... signs off another build of the partition
[vars]
work = "build/mset_tracker"

[files]
synth = "$work/results/ihp-sg13g2/mset_tracker/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/mset_tracker/base/6_final.odb"
gds   = "$work/results/ihp-sg13g2/mset_tracker/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# The bench tests the partition where it stands in the top, whose buffers
# use the single-port macro
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mset_tracker.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mset_tracker.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mset_tracker.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mset_tracker.capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top floorplan in the plan document. Every registered port
# has its flop next to the pin, so 5.0 ns of the period lies outside the
# partition, where up to about 1 mm of spine wire and the top's flop sit.

# The reset spreads over the whole partition behind its pin
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 4.0]

# Scan ports, 40% of the period as at the top
[[timing.port]]
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_recip"]
reason = "the reciprocal of the phase step serves only the Newton step of LAGS = 1; at LAGS = 2 the lag comes from the phase comparison"

[[allow]]
what   = "unread_input"
names  = ["seed_data[0]", "seed_data[1]", "seed_data[2]", "seed_data[3]", "seed_data[4]", "seed_data[5]", "seed_data[6]", "seed_data[7]"]
reason = "a lateral seed sets only the whole-sample lag of the first pass, so its eight fraction bits are not read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or test multiplexer; the port stands for the scan interface, which the top's reset synchronizers use"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each macro is judged at no less than full duty: its typical full-duty power
# less the lowest power that the virus gives any instance of it (run record
# "SRAM power added for the IR analysis").
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 8.94
