# ==============================================================================
# synth.tcl
# Logic synthesis of the flat block
# ==============================================================================

set top       $::env(DESIGN_TOP)
set netlist   $::env(SYNTH_NETLIST)
set stages    $::env(SYNTH_STAGES)
set reports   $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first, so the time unit is ps; the SRAM view is in ns
foreach lib $::env(LIB_FILES_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their source names and polarity, so the netlist pairs with
# the RTL register by register in the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The high effort also builds at medium and keeps the better. At medium
# the mended RTL of lle_port came out 1,400 cells larger in flit receive and
# flit transmit, whose RTL is unchanged (run record r41).
file delete -force $stages
synthesize -effort high -stages $stages
write_netlist -flat $netlist

report_results
stat -flat
