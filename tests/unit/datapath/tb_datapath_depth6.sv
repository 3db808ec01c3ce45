module tb_datapath_depth6;

  tb_datapath #(
    .DEPTH (6)
  ) bench ();

endmodule
