# ============================================================================
# lle_port.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/lle_port.limits.toml"
design  = "design.json"

[files]
synth = "build/lle_port/synth.v"
def   = "build/lle_port/6_final.def"
gds   = "build/lle_port/6_final.gds"

[[macro]]
name = "fakeram_256x64"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Released pins and outline
# ----------------------------------------------------------------------------

# The start is release 1.2's placed DEF, which make release-start rebuilds
# from that release's commit. Its pins and die area are those of the 1.2
# final layout, and 1.2 kept those of 1.1.
[frozen]
start  = "build/release-1.2/build/lle_port/3_place.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the block replaces release 1.2 in a top level that is floorplanned around its ports, pins, pin order and outline"

# ----------------------------------------------------------------------------
# Layout against release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 (run r15) had 11,225.2 um2 of cells. The baseline of 1.2
# (run r16, the 1.1 sources through the 1.0 flow) had 10,978.8 um2 with
# 2,658 hold buffers on the PIPE inputs, about 190 um2 of them. Release 1.2
# (run r22) had 10,722.5 um2. Every later layout keeps below 1.1, its spare
# cells counted.
[[goal]]
figure = "cell_area_um2"
max = 11225.0

# The clock network took 7.001 mW of r15's 80.749 mW at TT on the workload
# run, and 6.967 of 80.541 mW in r16. Both stay below r15's figures.
[[goal]]
figure = "clock_power_mw"
max = 7.0

[[goal]]
figure = "power_mw"
max = 80.749

# Setup at SS fell from +61.4 ps in 1.0 to +12.6 ps with the overflow ECO,
# and r16 reads +54.4 ps. The layout may lose no more than 1.1 did.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.012558

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A scheduler that idles one cycle per flit must fail the throughput goal.
# A fault cannot be caught by the goals check, so the workload run that
# prints the figure stands for it: with the idle cycle it reads 15.5 cycles
# per flit, and the word left in the gap breaks the lanes, so the run fails.
[[fault]]
patch = "tests/faults/idle_cycle_per_flit.patch"
fails = "bench:run/test=workload,seed=1"

# The lane reader without the overflow fix must fail the overflow runs
[[fault]]
patch = "tests/faults/overflow_without_fix.patch"
fails = "bench:run/test=overflow,ppm=600,seed=10"

# A good flag from the header alone must fail the bench. With the overflow
# fix no unsent flit reaches the capture stream in the overflow runs, so
# the workload run's flag check catches it first.
[[fault]]
patch = "tests/faults/good_flag_header_only.patch"
fails = "bench:run/test=workload,seed=1"

# A flit with a corrected and an uncorrectable interleave flagged corrected
# as well must fail the bench. Only the FEC run sends such flits, and there
# the flags and FEC_CORRECTED read against the model catch it.
[[fault]]
patch = "tests/faults/corrected_with_uncorrectable.patch"
fails = "bench:run/test=fec,seed=4"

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
from   = ["g_lane_rx*.u_lane_rx.u_frame.framing*"]
reason = "each lane's core-side framing into its rx_clk, which changes only at a set taken away from the lane's offset and is read well after that, when its bits agree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_apb_slave.request", "u_apb_regs.u_apb_core_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["g_lane_rx*.u_lane_rx.u_writer.entry*", "g_lane_rx*.u_lane_rx.u_aligner.set_info*"]
reason = "lane buffer entries and each lane's set register, read only after the synchronized write pointer shows the entry that they belong to written"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_slave.command_*", "u_apb_regs.u_apb_slave.staging*", "u_apb_regs.u_apb_core_regs.read_data*"]
reason = "bridge words, held stable from before the request until after the acknowledge"
