// bad input for scripts/count_slvt.py, written by hand: one SLVT inverter
// among RVT and LVT cells, so the count must be 1 and the check must fail
module slvt_cell (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(y));
endmodule
