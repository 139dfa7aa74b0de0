# =============================================================================
# ranohira_dsp_compact_eco2.toml : sign-off configuration of ECO 2
# =============================================================================

include = "signoff/ranohira_dsp_compact_eco2.limits.toml"
design = "design_eco2.json"
patience = 3

# ECO 2's function laid out anew with the compact derivative's settings
[files]
synth = "build/eco2/synth/ranohira_dsp.v"
def = "build/eco2/pnr/6_eco.def"
gds = "build/eco2/pnr/6_eco.gds"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each reset port clears the registers behind them directly while shifting, core_rst_n also the ring node's command sender"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer on each clock whose registers it clears, so core_rst_n also through one on ring_clk that holds the ring node's command sender"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_command_sender.request", "u_command_receiver.acknowledge", "u_status_sender.request", "u_ring_node.u_status_receiver.acknowledge"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_command_sender.payload", "u_status_sender.payload"]
reason = "payloads hold from before the request rises until the acknowledge, and the capture enable follows the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties scan_out low"
