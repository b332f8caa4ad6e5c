// Netlist with three SLVT cells of five
module corwen_sch (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
 NOR2x1_ASAP7_75t_L g4 (.A(n3), .B(a), .Y(n4));
 BUFx2_ASAP7_75t_SL g5 (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();
endmodule
