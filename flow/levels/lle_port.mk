# ==============================================================================
# lle_port.mk
# Outline and pin figures of lle_port
# ==============================================================================

# The outline was frozen at RTL freeze. The synthesized netlist must fill
# 53% of the L within a point at the start. Scan, taps and repair may raise
# that to the limit, which the floorplan check holds the placed design to.
DIE_WIDTH  := 229.77
DIE_HEIGHT := 143.64
NOTCH_X    := 137.862
NOTCH_Y    := 71.82

# The PIPE pins keep the pitch of release 1.0, the largest track multiple
# that fitted the bottom edge. The left pins keep release 1.1's shapes, for
# a die of the table's height.
PIN_PITCH       := 0.288
LEFT_PIN_TABLE  := flow/left_pins_release_1_1.csv
LEFT_PIN_HEIGHT := 143.64

# The placed cells fall by the 1,697 hold buffers that the PIPE-input limit
# removes from release 1.1's 71,932 (run r15)
PLACED_CELLS_LIMIT := 70300

# No slack is given back for area on global routes
AREA_RECOVERY := 0

# The test clock balance of release 1.3: a class counts its endpoints short
# of the hold margin, and the tree stage's setup repair runs after it
HOLD_BALANCE_STEP          := 0
BALANCE_AFTER_SETUP_REPAIR := 0
BALANCE_BACKOFF            := 0

# The gcell at the inner corner of the notch straddles the notch's
# obstruction, which takes part of its vertical tracks, and global routing
# can leave it one or two tracks over. Detailed routing clears them, and the
# route stage still fails on any routing violation.
ROUTE_OVERFLOW_LIMIT := 2
