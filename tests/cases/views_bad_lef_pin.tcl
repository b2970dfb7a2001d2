# ==============================================================================
# views_bad_lef_pin.tcl
# Abstract without the trigger_out pin
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_lef_pin.lef
file mkdir [file dirname $damaged]

set source [open [dict get $view_files lef]]
set target [open $damaged w]
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN trigger_out$} $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $target $line
  }
  if {[regexp {^\s*END trigger_out$} $line]} {
    set skip 0
  }
}
close $source
close $target

dict set view_files lef $damaged
