# Spare flop 101/0 taken into scan chain 5 as a used flop, between two
# flops of the weight window, its scan input off the tie net and its Q on
# a metal_ net to the next scan input
/^    - _00010_ /s/( u_weights\.u_window\.fetch_host\$_DFF_PP0_ SCD )/( spare_101_flop0 SCD )/
/^    - spare_101_low0_net /s/ ( spare_101_flop0 SCD )//
/^NETS /a\    - metal_window_fetch ( spare_101_flop0 Q ) ( u_weights.u_window.fetch_host$_DFF_PP0_ SCD ) + USE SIGNAL ;
