# ============================================================================
# lle_port_eco.toml
# Sign-off configuration of the release 1.1 functional ECO
# ============================================================================

include = "signoff/lle_port.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

# Placement is not kept whole: the patch removes the register that the
# patched RTL lacks and the released gates left without loads. The goals
# below hold every released cell where it was.
[frozen]
start = "build/lle_port/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lle_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lle_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the ECO's new flops join the nearest core chain"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "presetn"]
modes  = ["shift"]
reason = "asynchronous resets, released through reset synchronizers; shift has pclk alone"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane_rx*.u_lane_rx.u_writer.write_gray*", "g_lane_rx*.u_lane_rx.u_writer.lane_loaded"]
reason = "lane buffer Gray write pointer and lane-up level into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_apb_slave.request", "u_apb_regs.u_apb_core_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["g_lane_rx*.u_lane_rx.u_writer.entry*"]
reason = "lane buffer entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_slave.command_*", "u_apb_regs.u_apb_slave.staging*", "u_apb_regs.u_apb_core_regs.read_data*"]
reason = "bridge words, held stable from before the request until after the acknowledge"
