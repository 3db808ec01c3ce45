module l2t_hash (
  input  logic [59:0] key,
  output logic [59:0] hashed
);

  logic [59:0] layer1;
  logic [59:0] layer2;
  logic [59:0] layer3;

  // four xor layers, each invertible
  assign layer1 = key ^ (key >> 30);
  assign layer2 = layer1 ^ (layer1 >> 15);
  assign layer3 = layer2 ^ (layer2 << 11);
  assign hashed = layer3 ^ (layer3 >> 7);

endmodule
