// AXI4-Lite register file with configuration, status and event counters.
module moco_regs (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             ctl_clk,
  input  logic             ctl_rst,

  // AXI4-LITE
  input  logic             axi_awvalid,
  output logic             axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_awaddr,      // bits 1:0 ignored
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,       // only CONTROL fields are kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_araddr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // CONFIGURATION
  output logic             cfg_enable,
  output logic [2:0]       cfg_candidates,
  output logic [8:0]       cfg_nice,
  output logic             cfg_lazy,

  // STATUS
  input  logic [1:0]       open_tile,
  input  logic [1:0][7:0]  open_tag,

  // EVENTS FROM THE DISPATCHER
  input  logic [1:0]       ev_in_valid,
  input  logic [4:0]       ev_in_bytes,
  input  logic [1:0]       ev_in_stall,

  // EVENTS FROM THE BACK END
  input  logic [1:0]       ev_tile_done,
  input  logic [1:0]       ev_raw_tile,
  input  logic [1:0]       ev_out_valid,
  input  logic [4:0]       ev_out_bytes,
  input  logic             ev_block_done
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] DESIGN_CODE = 16'h4D43;
  localparam logic [3:0]  ENGINES = 4'd2;
  localparam logic [3:0]  REVISION = 4'd1;

  // WORD OFFSETS
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_BLOCKS       = 10'h004;
  localparam logic [9:0] ADDR_E0_TILES     = 10'h008;
  localparam logic [9:0] ADDR_E0_IN_BYTES  = 10'h009;
  localparam logic [9:0] ADDR_E0_OUT_BYTES = 10'h00A;
  localparam logic [9:0] ADDR_E0_RAW_TILES = 10'h00B;
  localparam logic [9:0] ADDR_E0_STALLS    = 10'h00C;
  localparam logic [9:0] ADDR_E1_TILES     = 10'h010;
  localparam logic [9:0] ADDR_E1_IN_BYTES  = 10'h011;
  localparam logic [9:0] ADDR_E1_OUT_BYTES = 10'h012;
  localparam logic [9:0] ADDR_E1_RAW_TILES = 10'h013;
  localparam logic [9:0] ADDR_E1_STALLS    = 10'h014;

  // COUNTERS
  // Every event arrives from a register in its unit, so it feeds the adders directly.
  logic [31:0]      blocks;
  logic [1:0][31:0] tiles;
  logic [1:0][31:0] in_bytes;
  logic [1:0][31:0] out_bytes;
  logic [1:0][31:0] raw_tiles;
  logic [1:0][31:0] stalls;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blocks <= '0;
      tiles <= '0;
      in_bytes <= '0;
      out_bytes <= '0;
      raw_tiles <= '0;
      stalls <= '0;
    end else begin
      blocks <= blocks + 32'(ev_block_done);
      for (int e = 0; e < 2; e++) begin
        tiles[e] <= tiles[e] + 32'(ev_tile_done[e]);
        raw_tiles[e] <= raw_tiles[e] + 32'(ev_tile_done[e] & ev_raw_tile[e]);
        stalls[e] <= stalls[e] + 32'(ev_in_stall[e]);
        if (ev_in_valid[e]) begin
          in_bytes[e] <= in_bytes[e] + 32'(ev_in_bytes);
        end
        if (ev_out_valid[e]) begin
          out_bytes[e] <= out_bytes[e] + 32'(ev_out_bytes);
        end
      end
    end
  end

  // CONTROL REGISTER
  logic       enable_q;
  logic       lazy_q;
  logic [2:0] candidates_q;
  logic [8:0] nice_q;
  logic [31:0] control_word;

  assign control_word = {7'd0, nice_q, 5'd0, candidates_q, 3'd0, lazy_q, 3'd0, enable_q};

  assign cfg_enable = enable_q;
  assign cfg_candidates = candidates_q;
  assign cfg_nice = nice_q;
  assign cfg_lazy = lazy_q;

  // WRITE CHANNEL
  // Address and data are held separately, and the write is committed at the
  // edge that raises bvalid.
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [13:0] w_fields;          // wdata bits 24:16, 10:8, 4 and 0
  logic [3:0]  w_strb;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        commit;
  logic        enable_new;
  logic        lazy_new;
  logic [2:0]  candidates_written;
  logic [8:0]  nice_written;
  logic [2:0]  candidates_new;
  logic [8:0]  nice_new;
  logic        write_mapped;

  assign commit = aw_held & w_held & ~bvalid_q;

  // BYTE STROBES
  assign enable_new = w_strb[0] ? w_fields[0] : enable_q;
  assign lazy_new = w_strb[0] ? w_fields[1] : lazy_q;
  assign candidates_written = w_strb[1] ? w_fields[4:2] : candidates_q;
  assign nice_written[7:0] = w_strb[2] ? w_fields[12:5] : nice_q[7:0];
  assign nice_written[8] = w_strb[3] ? w_fields[13] : nice_q[8];

  // Out-of-range limits are stored as the nearest legal value
  always_comb begin
    candidates_new = candidates_written;
    if (candidates_written == 3'd0) begin
      candidates_new = 3'd1;
    end else if (candidates_written > 3'd4) begin
      candidates_new = 3'd4;
    end
    nice_new = nice_written;
    if (nice_written < 9'd3) begin
      nice_new = 9'd3;
    end else if (nice_written > 9'd258) begin
      nice_new = 9'd258;
    end
  end

  always_comb begin
    case (aw_word)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_BLOCKS,
      ADDR_E0_TILES, ADDR_E0_IN_BYTES, ADDR_E0_OUT_BYTES, ADDR_E0_RAW_TILES, ADDR_E0_STALLS,
      ADDR_E1_TILES, ADDR_E1_IN_BYTES, ADDR_E1_OUT_BYTES, ADDR_E1_RAW_TILES, ADDR_E1_STALLS:
        write_mapped = 1'b1;
      default:
        write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      enable_q <= 1'b1;
      lazy_q <= 1'b1;
      candidates_q <= 3'd2;
      nice_q <= 9'd32;
    end else begin
      if (axi_awvalid & axi_awready) begin
        aw_held <= 1'b1;
      end else if (commit) begin
        aw_held <= 1'b0;
      end
      if (axi_wvalid & axi_wready) begin
        w_held <= 1'b1;
      end else if (commit) begin
        w_held <= 1'b0;
      end
      if (commit) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (commit & (aw_word == ADDR_CONTROL)) begin
        enable_q <= enable_new;
        lazy_q <= lazy_new;
        candidates_q <= candidates_new;
        nice_q <= nice_new;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axi_awvalid & axi_awready) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid & axi_wready) begin
      w_fields <= {axi_wdata[24:16], axi_wdata[10:8], axi_wdata[4], axi_wdata[0]};
      w_strb <= axi_wstrb;
    end
    if (commit) begin
      bresp_q <= write_mapped ? OKAY : SLVERR;
    end
  end

  assign axi_awready = ~ctl_rst & ~aw_held;
  assign axi_wready = ~ctl_rst & ~w_held;
  assign axi_bvalid = ~ctl_rst & bvalid_q;
  assign axi_bresp = bresp_q;

  // READ CHANNEL
  // Counters are read straight from the core domain. The two clocks share
  // their rising edges, so this is an ordinary one-core-cycle path.
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_word;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    case (axi_araddr[11:2])
      ADDR_ID:           read_word = {DESIGN_CODE, 8'(moco_pkg::COMPARE_BYTES), ENGINES, REVISION};
      ADDR_CONTROL:      read_word = control_word;
      ADDR_STATUS:       read_word = {8'd0, open_tile[1] ? open_tag[1] : 8'd0, open_tile[0] ? open_tag[0] : 8'd0, 6'd0, open_tile};
      ADDR_BLOCKS:       read_word = blocks;
      ADDR_E0_TILES:     read_word = tiles[0];
      ADDR_E0_IN_BYTES:  read_word = in_bytes[0];
      ADDR_E0_OUT_BYTES: read_word = out_bytes[0];
      ADDR_E0_RAW_TILES: read_word = raw_tiles[0];
      ADDR_E0_STALLS:    read_word = stalls[0];
      ADDR_E1_TILES:     read_word = tiles[1];
      ADDR_E1_IN_BYTES:  read_word = in_bytes[1];
      ADDR_E1_OUT_BYTES: read_word = out_bytes[1];
      ADDR_E1_RAW_TILES: read_word = raw_tiles[1];
      ADDR_E1_STALLS:    read_word = stalls[1];
      default: begin
        read_word = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      rvalid_q <= 1'b0;
    end else if (axi_arvalid & axi_arready) begin
      rvalid_q <= 1'b1;
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axi_arvalid & axi_arready) begin
      rdata_q <= read_word;
      rresp_q <= read_mapped ? OKAY : SLVERR;
    end
  end

  assign axi_arready = ~ctl_rst & ~rvalid_q;
  assign axi_rvalid = ~ctl_rst & rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;

endmodule
