// Test case for make vt-share-bad: a partition of regular threshold cells,
// within the SLVT share, beside the bad top.
module hiz_partition (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R cell_0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L cell_1 (.A(n1), .Y(y));
endmodule
