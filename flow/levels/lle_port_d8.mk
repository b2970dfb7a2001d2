# ==============================================================================
# lle_port_d8.mk
# Outline and pin figures of lle_port_d8
# ==============================================================================

# Sized by the floorplan rule from the derivative's first synthesis at 53%
# starting utilization (run r31)
DIE_WIDTH  := 231.66
DIE_HEIGHT := 144.72
NOTCH_X    := 138.996
NOTCH_Y    := 72.36

# The PIPE pins keep lle_port's 0.288 um pitch and order. The left pins take
# lle_port's table, their heights scaled to this die.
PIN_PITCH       := 0.288
LEFT_PIN_TABLE  := flow/left_pins_release_1_1.csv
LEFT_PIN_HEIGHT := 143.64

# lle_port's limit and the 3,296 cells that the two added entries of each
# lane add in synthesis (run r31)
PLACED_CELLS_LIMIT := 73596

# Share of the paths with setup slack (%) that give it back for area on
# global routes, down to the setup margin
AREA_RECOVERY := 20

# The test clock balance counts each class in the repair's delay cells, an
# HB2xp67 of about 19 ps at the fast corner in shift mode, some 2.5 delays of
# the regular balance buffer, reads the slack after the tree stage's setup
# repair, and takes back a domain's last buffers that leave a class over its
# budget
HOLD_BALANCE_STEP          := 2.5
BALANCE_AFTER_SETUP_REPAIR := 1
BALANCE_BACKOFF            := 1

# The gcell at the inner corner of the notch straddles the notch's
# obstruction, which takes part of its vertical tracks, and global routing
# can leave it up to two tracks over. Detailed routing clears them, and the
# route stage still fails on any routing violation (run record r41).
ROUTE_OVERFLOW_LIMIT := 2
