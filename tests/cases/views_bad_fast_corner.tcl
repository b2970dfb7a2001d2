# ==============================================================================
# views_bad_fast_corner.tcl
# Fast model written with the slow delays
# ==============================================================================

# A session that holds both corners gives the fast model the slow delays
set damaged $::env(REPORTS_DIR)/cases/views_bad_fast_corner.lib
file mkdir [file dirname $damaged]

set source [open [dict get $view_files func_slow]]
set text [read $source]
close $source
set target [open $damaged w]
puts -nonewline $target [regsub {library \(([^)]*)_slow\)} $text {library (\1_fast)}]
close $target

dict set view_files func_fast $damaged
