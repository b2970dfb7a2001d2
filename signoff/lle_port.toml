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
# Faults
# ----------------------------------------------------------------------------

# A scheduler that idles one cycle per flit must fail the throughput goal
[[fault]]
patch = "tests/faults/idle_cycle_per_flit.patch"
fails = "goals:bench_tx_cycles_per_flit"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cap_flags[7]"]
reason = "capture flag bit 7 is reserved and reads 0"
