# ==============================================================================
# views_bad_liberty_arc.tcl
# Fast model without the clock arc to trigger_out
# ==============================================================================

set damaged $::env(REPORTS_DIR)/cases/views_bad_liberty_arc.lib
file mkdir [file dirname $damaged]

# Every timing group of the pin is left out, counted by its braces
set source [open [dict get $view_files func_fast]]
set target [open $damaged w]
set in_pin 0
set depth 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("trigger_out"\)} $line]} {
    set in_pin 1
  } elseif {$in_pin && $depth == 0 && [regexp {^\s*timing\(\)} $line]} {
    set depth 1
    continue
  } elseif {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  } elseif {$in_pin && [regexp {^\s*pin\(} $line]} {
    set in_pin 0
  }
  puts $target $line
}
close $source
close $target

dict set view_files func_fast $damaged
