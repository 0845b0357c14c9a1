// One SRAM, for the SRAM pin diode test: four address inputs, the clock and
// the enable driven by buffers, four address inputs straight from ports, the
// delay input tied high, and two outputs read through buffers; the macro's
// other pins are open
module diode_case (
    input  wire [3:0] addr,
    input  wire [3:0] addr_hi,
    input  wire       clk,
    input  wire       men,
    output wire [1:0] q
);
    wire [3:0] addr_b;
    wire       clk_b;
    wire       men_b;
    wire       dly;
    wire [1:0] dout;
    wire [13:0] dout_open;

    sg13g2_buf_1 u_addr_0 (.A(addr[0]), .X(addr_b[0]));
    sg13g2_buf_1 u_addr_1 (.A(addr[1]), .X(addr_b[1]));
    sg13g2_buf_1 u_addr_2 (.A(addr[2]), .X(addr_b[2]));
    sg13g2_buf_1 u_addr_3 (.A(addr[3]), .X(addr_b[3]));
    sg13g2_buf_1 u_clk (.A(clk), .X(clk_b));
    sg13g2_buf_1 u_men (.A(men), .X(men_b));
    sg13g2_tiehi u_tie_dly (.L_HI(dly));

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk_b), .A_MEN(men_b), .A_DLY(dly), .A_ADDR({addr_hi, addr_b}),
        .A_DOUT({dout_open, dout})
    );

    sg13g2_buf_4 u_out_0 (.A(dout[0]), .X(q[0]));
    sg13g2_buf_4 u_out_1 (.A(dout[1]), .X(q[1]));
endmodule
