# rtl/psync_record_fifo_read.sv
# '!writer_down' stuck at 1 in take
s/^  assign take = !writer_down && (phase == 3'd2);$/  assign take = 1'b1 \&\& (phase == 3'd2);/
