# One of the two inverters between a chain 0 flop and the next scan input
# turned into a buffer, so that the scan input is reached inverted
s/^\(    - rebuffer3400 \)sg13g2_inv_1 /\1sg13g2_buf_1 /
s/( rebuffer3400 Y )/( rebuffer3400 X )/
