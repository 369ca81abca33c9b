# rtl/psync_history_writer.sv
# '~ack_q' stuck at 1 in host_start
s/^  assign host_start = hist_req & ~ack_q & ~host_wait_q & ~quiesce;$/  assign host_start = hist_req \& 1'b1 \& ~host_wait_q \& ~quiesce;/
