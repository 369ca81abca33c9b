# The weight unit's burst assertion loses its rot_can_accept term and fails at every burst, while the weights stay right
s/|| quiesce || !wburst_start || rot_can_accept$/|| quiesce || !wburst_start/
