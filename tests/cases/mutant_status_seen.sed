# rtl/psync_smp_bridge.sv
# status_seen is never reset: it loads status_toggle_sync at every ctl edge, in reset too
/^      status_seen <= 1'b0;$/d
/^      status_seen <= status_toggle_sync;$/d
/^  assign ctl_epoch_dropped = /i\
  always_ff @(posedge ctl_clk) begin\
    status_seen <= status_toggle_sync;\
  end\

