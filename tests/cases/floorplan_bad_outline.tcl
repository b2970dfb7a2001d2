# ==============================================================================
# floorplan_bad_outline.tcl
# Die widened by one site group past the frozen outline
# ==============================================================================

# The core and the notch stay where they are, so only the outline differs
set die_width   [expr {$::env(DIE_WIDTH) + 0.270}]
set core_margin $::env(CORE_MARGIN)
set core_right  [expr {$::env(DIE_WIDTH) - $core_margin}]
set core_notch_x [expr {$::env(NOTCH_X) - $core_margin}]
set core_notch_y [expr {$::env(NOTCH_Y) - $core_margin}]
set core_top    [expr {$::env(DIE_HEIGHT) - $core_margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $::env(NOTCH_Y) $::env(NOTCH_X) $::env(NOTCH_Y) \
    $::env(NOTCH_X) $::env(DIE_HEIGHT) 0 $::env(DIE_HEIGHT)] \
  -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_margin $core_top]
source $::env(MAKE_TRACKS)
