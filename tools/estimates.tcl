# ==============================================================================
# estimates.tcl
# Wire estimates taken from the extraction rules
# ==============================================================================

# The estimates of laypnr follow set_wire_rc until the rules file is named,
# and then foretell extract_parasitics with the same rules. A later
# set_wire_rc, as in the platform's setRC.tcl, sets the rules aside again.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
