# ==============================================================================
# views_bad_lef_notch.tcl
# Abstract obstructing M5 over the notch
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_lef_notch.lef
file mkdir [file dirname $damaged]

set source [open [dict get $view_files lef]]
set target [open $damaged w]
set layer ""
set in_obstruction 0
while {[gets $source line] >= 0} {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  }
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  puts $target $line
  if {$in_obstruction && $layer eq "M5" && [regexp {^\s*RECT } $line]} {
    puts $target "     RECT  200 100 210 110 ;"
    set layer ""
  }
}
close $source
close $target

dict set view_files lef $damaged
