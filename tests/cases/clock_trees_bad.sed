# u_loop's clock pin loses its lead buffer's net
s/^\(    - sram_lead_u_loop_u_macro_A_CLK_net ( sram_lead_u_loop_u_macro_A_CLK X )\) ( u_loop\.u_macro A_CLK )/\1/
