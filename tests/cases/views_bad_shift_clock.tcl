# ==============================================================================
# views_bad_shift_clock.tcl
# Slow shift model written from the functional constraints
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_shift_clock.lib
file mkdir [file dirname $damaged]

set source [open [dict get $view_files func_slow]]
set text [read $source]
close $source
set target [open $damaged w]
puts -nonewline $target [regsub {library \(([^)]*)_func_slow\)} $text {library (\1_shift_slow)}]
close $target

dict set view_files shift_slow $damaged
