# ==============================================================================
# views_bad_pin_order.tcl
# Pin order with two lane 1 receive bits swapped
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_pin_order.csv
file mkdir [file dirname $damaged]

set source [open [dict get $view_files pin_order]]
set text [read $source]
close $source
set text [string map {pipe_rx_data1[0], pipe_rx_data1[1], pipe_rx_data1[1], pipe_rx_data1[0],} $text]
set target [open $damaged w]
puts -nonewline $target $text
close $target

dict set view_files pin_order $damaged
