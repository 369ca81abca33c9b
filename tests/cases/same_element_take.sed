# A record of the element taken 8 cycles before is taken at once, and its loop read misses that write-back
s/(rec_elem != record_elem_q)/1'b1/
