# The 125 MHz grade's hand-off SDC with core_clk at the 117.5 MHz grade's
# period, for the refusal
/^create_clock -name core_clk /s/ -period [0-9.]* / -period 8.51 /
