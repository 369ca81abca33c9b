# Macros, scan, crossings and netlist structure, the same at both grades
related_clocks = [["core_clk", "ctl_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# Clock-domain crossings of the final netlist in func mode
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_measure.rx_ack", "u_link.u_receive.rx_frame_pin", "u_link.u_receive.rx_req", "u_link.u_receive.rx_valid", "u_record_fifo.u_read.read_pointer", "u_record_fifo.u_read.reader_ready", "u_record_fifo.u_write.write_pointer", "u_smp_bridge.cfg_seen", "u_smp_bridge.cfg_toggle", "u_smp_bridge.status_seen", "u_smp_bridge.status_toggle"]
reason = "frame strobe, frame request and acknowledge toggles, Gray record pointers, the record reader's ready flag and the configuration and status toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "smp_rst_n", "lrx_rst_n"]
modes = ["func"]
reason = "raw resets feed only their domain's reset synchronizer chain, which asserts and releases synchronously"

[[crossing]]
scheme = "reset"
from = ["u_smp_reset_sync.quiesce_q"]
reason = "the sample domain's quiesce is the record writer's in-reset flag, synchronized in the core domain before the reader uses it"

[[crossing]]
scheme = "qualified"
from = ["u_smp_bridge.cfg_held", "u_smp_bridge.status_held", "u_link.u_receive.held"]
reason = "configuration, status and received-frame words are held while their toggle crosses and are loaded only when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["u_ctl_reset_sync.chain_q[3]", "u_smp_reset_sync.chain_q[3]"]
to = ["u_smp_bridge.cfg_dirty", "u_smp_bridge.cfg_toggle", "u_smp_bridge.cfg_held", "u_smp_bridge.u_smp_up_sync.chain_q", "u_smp_bridge.u_cfg_ack_sync.chain_q", "u_smp_bridge.status_toggle", "u_smp_bridge.status_held", "u_smp_bridge.dropped_toggle", "u_smp_bridge.meas_toggle", "u_smp_bridge.u_ctl_up_sync.chain_q", "u_smp_bridge.u_status_ack_sync.chain_q"]
reason = "the ctl and smp bridge's sender registers (the toggles, held words and update flag of the configuration and status handshakes) and the sender's synchronizers of the receiver's up flag and acknowledge are cleared by the receiving domain's reset, so that the receiver never samples a word that the sender's reset clears; the sender only launches again after it has seen the receiver up through a synchronizer"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["host_bresp[0]", "host_rresp[0]"]
reason = "the host port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["host_awaddr[0]", "host_awaddr[1]", "host_araddr[0]", "host_araddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"

# A second bench of the top, for the receive strobes that follow a good frame,
# an smp reset released inside a good frame and two takes of one element in a
# drain
[[extra_bench]]
top = "psync_extra_tb"
files = ["tb/psync_tb_pkg.sv", "tb_extra/psync_extra_tb.sv"]
inc = ["tb_extra"]
plusargs = ["+test=link_strobes", "+test=smp_reset_in_frame", "+test=same_element_takes"]
