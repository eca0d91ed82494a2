// Test case for make vt-share-bad: a top with eight partitions whose own
// cells are three quarters SLVT. The SLVT share check must fail it.
module hiz (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL cell_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL cell_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL cell_2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R cell_3 (.A(n3), .Y(y));
  hiz_partition u_partition_0 ();
  hiz_partition u_partition_1 ();
  hiz_partition u_partition_2 ();
  hiz_partition u_partition_3 ();
  hiz_partition u_partition_4 ();
  hiz_partition u_partition_5 ();
  hiz_partition u_partition_6 ();
  hiz_partition u_partition_7 ();
endmodule
