# Deliberately wrong copy of design_125.json for the grade check: ctl_clk
# left at the 117.5 MHz grade's 17.02 ns
/"port": "ctl_clk"/,/target_ns/ s/16\.0/17.02/
