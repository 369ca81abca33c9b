# Chain 3 takes its scan input from scan_in[4]
s/^\( *sg13g2_[a-z0-9_]* scan_in_buffer_3 (\.A(\)scan_in\[3\])/\1scan_in[4])/
