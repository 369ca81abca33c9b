# The host's read-address ready loses its reset value
0,/^ *arready_q <= 1'b0;/{/^ *arready_q <= 1'b0;/d}
