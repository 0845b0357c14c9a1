# Clock trunk test layout whose write clock nets have no trunk rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 100000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 320 SPACING 360
  + LAYER Metal2 WIDTH 400 SPACING 420
  + LAYER Metal3 WIDTH 400 SPACING 420
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280 ;
END NONDEFAULTRULES

COMPONENTS 7 ;
- u_clock_mux_sample.u_combine sg13g2_or2_1 + PLACED ( 10080 49140 ) N ;
- clk_sample_trunk_root sg13g2_buf_16 + PLACED ( 40320 49140 ) N ;
- clk_sample_trunk_tap_1 sg13g2_buf_16 + PLACED ( 400320 49140 ) N ;
- clk_sample_branch_root_1 sg13g2_buf_16 + PLACED ( 400320 52920 ) FS ;
- u_clock_mux_write.u_combine sg13g2_or2_1 + PLACED ( 10080 79380 ) N ;
- clk_write_delay_buffer_1 sg13g2_buf_16 + PLACED ( 40320 79380 ) N ;
- clkbuf_0_clk_write_delay_1 sg13g2_buf_16 + PLACED ( 200160 79380 ) N ;
END COMPONENTS

NETS 5 ;
- clk_s ( u_clock_mux_sample.u_combine X ) ( clk_sample_trunk_root A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 12000 50000 ) ( 42000 * ) Via2_XX ( * 51000 ) ;
- clk_sample_trunk_0 ( clk_sample_trunk_root X ) ( clk_sample_trunk_tap_1 A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal4 ( 50000 51000 ) ( * 60000 ) Via4_XX ( 402000 * ) Via4_XX ( * 51000 ) ;
- clk_sample_trunk_1 ( clk_sample_trunk_tap_1 X ) ( clk_sample_branch_root_1 A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal2 ( 410000 51000 ) ( * 54000 ) Via2_XX ( 402000 * ) ;
- clk_w ( u_clock_mux_write.u_combine X ) ( clk_write_delay_buffer_1 A )
  + ROUTED Metal3 ( 12000 80000 ) ( 42000 * ) Via2_XX ( * 81000 ) ;
- clk_write_delay_1 ( clk_write_delay_buffer_1 X ) ( clkbuf_0_clk_write_delay_1 A )
  + ROUTED Metal4 ( 50000 81000 ) ( * 90000 ) Via4_XX ( 202000 * ) Via4_XX ( * 81000 ) ;
END NETS

END DESIGN
