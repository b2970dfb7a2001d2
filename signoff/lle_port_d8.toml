# ============================================================================
# lle_port_d8.toml
# Sign-off configuration of the eight-entry derivative
# ============================================================================

include = "signoff/lle_port_d8.limits.toml"
design  = "designs/lle_port_d8.json"

[files]
synth = "build/lle_port_d8/synth.v"
def   = "build/lle_port_d8/6_final.def"
gds   = "build/lle_port_d8/6_final.gds"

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
# Outline and layout against lle_port
# ----------------------------------------------------------------------------

# lle_port's goals: power below release 1.1 (run r15), the clock network
# below 7.00 mW and setup at SS no lower than 1.1's +12.6 ps. The added
# entries cost 512.2 um2 of cells, which does not fit lle_port's 11,225, so
# the cell area goal is release 1.3's 10,863.6 um2 (run r30) plus that cost
# (lle_port Specification, section 10.7).
[[goal]]
figure = "cell_area_um2"
max = 11375.8

[[goal]]
figure = "clock_power_mw"
max = 7.0

[[goal]]
figure = "power_mw"
max = 80.749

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

# The derivative built at lle_port's depth of 6 must fail its bench, which
# runs at depth 8. The skew run spreads the lanes to the derivative's
# tolerated 5 ns, 2 ns beyond a depth of 6, and reads LANE_OVERFLOWS there.
[[fault]]
patch = "tests/faults/d8_built_at_depth_6.patch"
fails = "bench:run/test=skew,ppm=600,seed=5"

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
