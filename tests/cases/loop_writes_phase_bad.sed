# smp_clk at exactly 10.0 ns, so that against an 8.0 ns core every epoch is a whole, even number of core cycles and every element-0 take falls on one ctl phase
s/longint smp_period_ps = [0-9]*;/longint smp_period_ps = 10000;/
