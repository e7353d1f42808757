// Bucket of the three bytes at a position.
module moco_hash (
  input  logic [7:0] byte0,
  input  logic [7:0] byte1,
  input  logic [7:0] byte2,
  output logic [9:0] bucket
);

  assign bucket = {byte1[1:0], byte0} ^ {byte2[3:0], byte1[7:2]} ^ {6'b0, byte2[7:4]};

endmodule
