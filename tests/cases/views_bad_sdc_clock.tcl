# ==============================================================================
# views_bad_sdc_clock.tcl
# Functional constraints without the rx_clk2 clock
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_sdc_clock.sdc
file mkdir [file dirname $damaged]

set source [open [dict get $view_files func]]
set target [open $damaged w]
while {[gets $source line] >= 0} {
  if {![string match "create_clock -name rx_clk2 *" $line]} {
    puts $target $line
  }
}
close $source
close $target

dict set view_files func $damaged
