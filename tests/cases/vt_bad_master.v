// =============================================================================
// vt_bad_master.v
// A cell whose name carries no known flavour
// =============================================================================
// expect: input

module dfse (a, y);
  input a;
  output y;
  wire n1, n2, n3;

  BUFx2_ASAP7_75t_L u_cell0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_X u_cell1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_cell2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_cell3 (.A(n3), .Y(y));

endmodule
