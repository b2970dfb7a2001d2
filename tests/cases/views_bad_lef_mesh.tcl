# ==============================================================================
# views_bad_lef_mesh.tcl
# Abstract obstructing M8 between the supply straps
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_lef_mesh.lef
file mkdir [file dirname $damaged]

set source [open [dict get $view_files lef]]
set target [open $damaged w]
while {[gets $source line] >= 0} {
  puts $target $line
  if {[string trim $line] eq "OBS"} {
    puts $target "    LAYER M8 ;"
    puts $target "     RECT  0 0 100 50 ;"
  }
}
close $source
close $target

dict set view_files lef $damaged
