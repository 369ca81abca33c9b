# Genil-PSYNC, the specification's limits for the flat block psync at its
# 125 MHz grade: core_clk 8.0 ns, ctl_clk 16.0 ns, the rest as at 117.5 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks: [hold, setup] uncertainty
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["lrx_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ltx_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.5]

# Ports, at the block pins
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.5, 4.0]

[[timing.port]]
name = ["lrx_data*", "lrx_frame"]
modes = ["func"]
input_ns = [1.5, 4.5]
against = "pin"

[[timing.port]]
name = ["ltx_data*", "ltx_frame"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]            # 10 ns of the 40 ns scan_clk in shift
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: weights per core cycle in the workload run
[[goal]]
figure = "bench_weights_per_cycle"
min = 1.0

# Outline frozen with the RTL at N = 32: a square bounding box of
# 1840.86 um a side (the L with its notch), from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3388700
max = 3388800
