# ============================================================================
# mset_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/mset_top.limits.toml"
design  = "designs/mset_top.json"
patience = 3

# The flow's work folders of the top and of the partition; -D work=... and
# -D tracker=... sign off other builds
[vars]
work    = "build/mset_top"
tracker = "build/mset_tracker"

[files]
synth = "$work/results/ihp-sg13g2/mset_top/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/mset_top/base/6_final.odb"
gds   = "$work/results/ihp-sg13g2/mset_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# The hardened partition, from its own flow's views
[[macro]]
name = "mset_tracker"
lef  = "$tracker/results/ihp-sg13g2/mset_tracker/base/mset_tracker.lef"
gds  = "$tracker/results/ihp-sg13g2/mset_tracker/base/6_final.gds"
lib  = { slow = "$tracker/results/ihp-sg13g2/mset_tracker/base/mset_tracker_slow.lib", typical = "$tracker/results/ihp-sg13g2/mset_tracker/base/mset_tracker_typ.lib", fast = "$tracker/results/ihp-sg13g2/mset_tracker/base/mset_tracker_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mset_top.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mset_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mset_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mset_top.capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The core reset is timed as an input in scan capture alone (budget derived
# in constraints/mset_top.common.sdc)
[[timing.port]]
name     = ["rst_n"]
modes    = ["capture"]
input_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "every AHB-Lite transfer completes with no wait state and an OKAY response"

[[allow]]
what   = "constant_output"
names  = ["hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "above bit 17 only the ID register returns data, and these are its zero bits (0x4D534554)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on htrans[1]; NONSEQ and SEQ are handled alike"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field above bit 15"

# ----------------------------------------------------------------------------
# Crossings between hclk and clk
# ----------------------------------------------------------------------------

# Request, acknowledge and event toggles of the configuration CDC, each
# through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.cfg_req_q", "u_cfg_cdc.cfg_seen_q", "u_cfg_cdc.status_req_q", "u_cfg_cdc.status_seen_q",
          "u_cfg_cdc.gen_event[*].u_event_sync.src_toggle_q", "u_cfg_cdc.gen_event[*].u_event_sync.dst_seen_q",
          "u_cfg_cdc.u_bist_start_sync.src_toggle_q", "u_cfg_cdc.u_bist_start_sync.dst_seen_q"]
reason = "toggle handshakes of the configuration, status, event and BIST start transfers"

# Held words, loaded behind a clock gate whose enable comes from the
# request synchronizer of the receiving domain
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.cfg_hold_q"]
to     = ["u_cfg_cdc.cfg_out"]
reason = "configuration word held on hclk while its request toggle crosses to clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snapshot_q"]
to     = ["u_cfg_cdc.status_out"]
reason = "status snapshot held on clk while its acknowledge toggle crosses to hclk"

# Asynchronous resets, each released through a synchronizer in each domain
# while test_mode is low
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2",
          "u_core_reset_hclk_sync.sync_stage1", "u_core_reset_hclk_sync.sync_stage2"]
modes  = ["func", "mbist"]
reason = "core reset, released on clk and on hclk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_reset_sync.sync_stage1", "u_ahb_reset_sync.sync_stage2",
          "u_ahb_reset_clk_sync.sync_stage1", "u_ahb_reset_clk_sync.sync_stage2"]
modes  = ["func", "mbist"]
reason = "AHB reset, released on hclk and on clk"

# In scan, test_mode bypasses the synchronizers, so each reset reaches every
# clear of its domains straight from its pin
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets inactive through shift and still around each capture edge, where the capture constraints time them as inputs of clk and hclk with recovery and removal"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Supply enters only at the five taps that the chip floorplan fixes, the four
# die corners and the middle of the south edge, each on its net's TopMetal2
# ring. The grid script prints these points (FLW-0633).
# Each macro is judged at no less than full duty: its typical full-duty power
# less the lowest power that the virus gives any instance of it (run record
# "SRAM power added for the IR analysis"). The 2P macros stand inside the
# partitions, whose own sign-off adds theirs; at the top they are no macro of
# the layout.
[power]
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 5.70
sources.VDD = [["TopMetal2",    6.24,    6.24], ["TopMetal2", 2065.44,    6.24], ["TopMetal2", 4124.64,    6.24],
               ["TopMetal2",    6.24, 2942.16], ["TopMetal2", 4124.64, 2942.16]]
sources.VSS = [["TopMetal2",   22.24,   22.24], ["TopMetal2", 2065.44,   22.24], ["TopMetal2", 4108.64,   22.24],
               ["TopMetal2",   22.24, 2926.16], ["TopMetal2", 4108.64, 2926.16]]
