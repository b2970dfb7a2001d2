# ==============================================================================
# gray_slow_lane.sed
# Lane 3 pointer bus 2.4 ns slow in the Gray report
# ==============================================================================

s/^\(PASS\|FAIL\)  *gray_delay lane 3: [0-9.]* ps/FAIL  gray_delay lane 3: 2400.0 ps/
