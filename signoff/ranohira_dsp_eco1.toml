# =============================================================================
# ranohira_dsp_eco1.toml : sign-off configuration of functional ECO 1
# =============================================================================

include = "signoff/ranohira_dsp_eco1.limits.toml"
design = "design_eco1.json"
patience = 3

# The ECO's netlist: release 1.0's synthesized netlist with the ECO's logic
# edits, proved equal to the patched RTL by make ECO=eco1 equiv. A fresh
# synthesis of the patched RTL maps the multipliers differently, and
# equivalence left three of their registers undecided against it (run r15).
[files]
synth = "build/eco1/netlist/ranohira_dsp.v"
def = "build/eco1/pnr/7_eco1.def"
gds = "build/eco1/pnr/7_eco1.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# Fill cells are placed again around the new cells. The placement item does
# not count fill, so no exception names them.
[frozen]
start = "build/pnr/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The synthesized difference is 25 cells (12 registers, 13 logic cells; make
# ECO=eco1 eco-difference). The layout's ceiling is twice that, for the
# repair's buffers and for gates that the flat netlist shares differently.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 50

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
