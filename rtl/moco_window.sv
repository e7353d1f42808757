// 4 KB window of a match engine in an even and an odd word bank.
module moco_window
  import moco_pkg::COMPARE_BYTES;
(
  input  logic                         clk,

  // ROW WRITE, both banks at once
  input  logic                         write_go,
  input  logic [7:0]                   write_row,
  input  logic [127:0]                 write_data,

  // READ, bytes from read_position valid three cycles after read_go
  input  logic                         read_go,
  input  logic [11:0]                  read_position,
  output logic [8*COMPARE_BYTES-1:0]   read_bytes
);

  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic [8:0]  first_word;
  logic        odd_first_q;
  logic [2:0]  shift_q;
  logic        odd_first_r;
  logic [2:0]  shift_r;
  logic [127:0] pair;
  logic [8*COMPARE_BYTES-1:0] shifted;

  assign first_word = read_position[11:3];

  // SRAM INPUTS
  // One enable register drives both banks. Two equal enable registers were merged by synthesis,
  // and the sign-off rtl report then found no partner for even_ce and failed the even bank's ce_in.
  always_ff @(posedge clk) begin
    bank_ce    <= write_go || read_go;
    bank_we    <= write_go;
    even_wdata <= write_data[63:0];
    odd_wdata  <= write_data[127:64];
    if (write_go) begin
      even_addr <= write_row;
      odd_addr  <= write_row;
    end else begin
      even_addr <= first_word[8:1] + 8'(first_word[0]);
      odd_addr  <= first_word[8:1];
    end
    odd_first_q <= first_word[0];
    shift_q     <= read_position[2:0];
    odd_first_r <= odd_first_q;
    shift_r     <= shift_q;
  end

  moco_sram_256x64 u_even (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  moco_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  // ALIGN
  assign pair = odd_first_r ? {even_rdata, odd_rdata} : {odd_rdata, even_rdata};

  assign shifted = (8*COMPARE_BYTES)'(pair >> {shift_r, 3'b000});

  // The register holds the complement, so that it drives the port from its inverted outputs.
  logic [8*COMPARE_BYTES-1:0] read_bytes_n;

  always_ff @(posedge clk) begin
    read_bytes_n <= ~shifted;
  end

  assign read_bytes = ~read_bytes_n;

endmodule
