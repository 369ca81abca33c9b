# A metal-only change on cluster 101 as the checks must accept it. Flop 0
# takes its clock from an ungated core leaf of 6 sinks, and with nand 0 it
# holds a flag of record_gap_q[4]. Buffer 0 pads the hold path into
# u_wgt's data input 23 after the repair's own hold cell.

# Flag flop and its gate
/^    - spare_101_low0_net /s/ ( spare_101_flop0 CLK )//
/^    - spare_101_low0_net /s/ ( spare_101_flop0 D )//
/^    - spare_101_low1_net /s/ ( spare_101_nand0 A ) ( spare_101_nand0 B )//
s/^\(    - clknet_leaf_56__00374_\) /\1 ( spare_101_flop0 CLK ) /
s/^\(    - u_estimator\.record_gap_q\\\[4\\\]\) /\1 ( spare_101_nand0 B ) /
/^NETS /a\    - metal_gap_flag ( spare_101_nand0 Y ) ( spare_101_flop0 D ) + USE SIGNAL ;
/^NETS /a\    - metal_gap_flag_q ( spare_101_flop0 Q ) ( spare_101_nand0 A ) + USE SIGNAL ;

# Hold buffer
/^    - spare_101_low4_net /s/ ( spare_101_buf0 A )//
/^    - net10573 /s/( u_wgt\.u_macro A_DIN\[23\] )/( spare_101_buf0 A )/
/^NETS /a\    - metal_hold_wgt_din23 ( spare_101_buf0 X ) ( u_wgt.u_macro A_DIN[23] ) + USE SIGNAL ;
