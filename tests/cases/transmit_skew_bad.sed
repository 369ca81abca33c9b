# The forwarded clock leaves through a delay cell instead of its buffer
s/^\(    - u_ltx_clock_forward\.u_buffer \)sg13g2_buf_4 /\1sg13g2_dlygate4sd3_1 /
