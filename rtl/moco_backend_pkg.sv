// Operation codes between the back end's item sources and the packer.
package moco_backend_pkg;

  localparam logic [1:0] OP_ITEM  = 2'd0;  // bits for one lane
  localparam logic [1:0] OP_ROUND = 2'd1;  // end of a decoder round
  localparam logic [1:0] OP_START = 2'd2;  // new tile, value holds the tag
  localparam logic [1:0] OP_END   = 2'd3;  // tile done, value holds its length

endpackage
