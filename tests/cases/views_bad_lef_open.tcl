# ==============================================================================
# views_bad_lef_open.tcl
# Abstract leaving M6 open over the upper part of the L
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_lef_open.lef
file mkdir [file dirname $damaged]

# Only the first rectangle of M6 is kept
set source [open [dict get $view_files lef]]
set target [open $damaged w]
set layer ""
set kept 0
while {[gets $source line] >= 0} {
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$layer eq "M6" && [regexp {^\s*RECT } $line] && [incr kept] > 1} {
    continue
  }
  puts $target $line
}
close $source
close $target

dict set view_files lef $damaged
