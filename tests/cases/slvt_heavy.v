// Four cells, two of them SLVT (50%); checks/slvt.tcl must fail on it
module slvt_heavy (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_second (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(y));
endmodule
