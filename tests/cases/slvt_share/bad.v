// Four of the ten cells are super low Vt (40%), over the 28% limit
module slvt_heavy (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 AND2x2_ASAP7_75t_L u7 (.A(n6), .B(b), .Y(n7));
 INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(y));
 TAPCELL_ASAP7_75t_R tap1 ();
 FILLER_ASAP7_75t_R fill1 ();
 BUFx2_ASAP7_75t_R u10 (.A(a), .Y());
endmodule
