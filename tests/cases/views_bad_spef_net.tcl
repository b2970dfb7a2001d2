# ==============================================================================
# views_bad_spef_net.tcl
# Parasitics without the first extracted net
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_spef_net.spef
file mkdir [file dirname $damaged]

set source [open [dict get $view_files spef]]
set target [open $damaged w]
set state before
while {[gets $source line] >= 0} {
  if {$state eq "before" && [string match {\*D_NET *} $line]} {
    set state skipping
  }
  if {$state ne "skipping"} {
    puts $target $line
  } elseif {$line eq "*END"} {
    set state after
  }
}
close $source
close $target

dict set view_files spef $damaged
