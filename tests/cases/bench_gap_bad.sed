# The record writer counts no dropped epoch into the gap, so the first epoch admitted after a stall carries 1
s/since <= since + 5'd1;/since <= since;/
