# The copy follows 2 core cycles after the core first sees the block stopped instead of 12, before the record dumped at the stop can reach the read side
s/STOP_WAIT = 4'd12;/STOP_WAIT = 4'd2;/
