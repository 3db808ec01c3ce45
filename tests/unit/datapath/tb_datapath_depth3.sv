module tb_datapath_depth3;

  tb_datapath #(
    .DEPTH (3)
  ) bench ();

endmodule
