module tb_datapath_depth5;

  tb_datapath #(
    .DEPTH (5)
  ) bench ();

endmodule
