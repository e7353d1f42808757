// Two-entry queue of back-end read addresses in front of a shared SRAM port.
module moco_token_req_queue #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_address,
  input  logic             slot_free,     // the engine leaves the port idle this cycle
  output logic             out_valid,     // a read is issued when slot_free is also high
  output logic [WIDTH-1:0] out_address,
  output logic             waiting        // a request is held in the queue
);

  logic [WIDTH-1:0] entry [2];
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             arrive;
  logic             push;
  logic             pop;

  // ISSUE
  // An arriving request goes straight to the port when the queue is empty, to save a cycle of latency.
  assign arrive      = in_valid && in_ready;
  assign out_valid   = (count != 2'd0) || arrive;
  assign out_address = (count != 2'd0) ? entry[read_pointer] : in_address;
  assign waiting     = (count != 2'd0);

  assign pop        = slot_free && (count != 2'd0);
  assign push       = arrive && !(slot_free && (count == 2'd0));
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      read_pointer  <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      count         <= count_next;
      in_ready      <= (count_next != 2'd2);
    end
  end

endmodule
