module cfe (ack,
    clk,
    rst_n,
    scan_en,
    din,
    dout);
 output ack;
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] din;
 output [1:0] dout;

 wire n1;
 wire n2;

 sg13g2_dfrbpq_1 \u_ack$_DFF_PN0_  (.CLK(clk),
    .D(n1),
    .RESET_B(rst_n),
    .Q(ack));
 sg13g2_sdfbbp_1 u_out0 (.CLK(clk),
    .D(din[0]),
    .SCE(scan_en),
    .Q(dout[0]));
 sg13g2_buf_1 (.A(din[1]),
    .X(n2));
 sg13g2_dfrbpq_1 u_out1 (.CLK(clk),
    .D(n2),
    .RESET_B(rst_n),
    .Q(dout[1]));
 assign n1 = din[0];
endmodule
