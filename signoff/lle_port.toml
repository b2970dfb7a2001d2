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
