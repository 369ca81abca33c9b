# rtl/psync_history_writer.sv
# A refused history write is answered with OKAY instead of SLVERR, which the history probe must show
s/^      err_q <= start_error;$/      err_q <= 1'b0;/
