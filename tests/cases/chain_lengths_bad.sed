# Chain 3's scan input buffer drives nothing
s/^\(    - scan_in_buffered_3 \)( scan_in_buffer_3 X ) /\1/
