module t(clk, d, q);
input clk, d; output q;
wire n1, n2, qa;
DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
BUFx2_ASAP7_75t_R b1 (.A(n1), .Y(n2));
DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(qa));
assign q = qa;
endmodule
