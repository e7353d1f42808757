// Moco-CMP top level: two match engines, a shared back end and the return-bus pipeline.
module moco_cmp (
  // CLOCKS, RESET AND PHASE
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  output logic          ctl_phase,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,          // loaded once scan is inserted
  input  logic          test_mode,
  input  logic [7:0]    scan_in,          // loaded once scan is inserted
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  // TILE INPUT
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_last,
  input  logic [3:0]    in_bytes,
  input  logic [7:0]    in_tag,

  // COMPRESSED OUTPUT
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_last,
  output logic [7:0]    out_tag,
  output logic [16:0]   out_len,
  output logic          out_raw,

  // AXI4-LITE
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // RETURN BUS
  input  logic [575:0]  bus_in,
  output logic [575:0]  bus_out
);

  // Scan chains are stitched after placement, so the outputs stay low until then
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic ctl_clk;
  logic core_rst;
  logic ctl_rst;
  logic ctl_rst_settled;

  moco_reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  moco_clk_div u_clk_div (
    .core_clk  (core_clk),
    .rst       (core_rst),
    .ctl_rst   (ctl_rst_settled),
    .test_mode (test_mode),
    .ctl_clk   (ctl_clk),
    .ctl_phase (ctl_phase)
  );

  // The control reset follows the core synchronizer, so at power-up the
  // divider cannot stop before both control stages hold the reset, whatever
  // state they start in.
  moco_ctl_reset u_reset_sync_ctl (
    .ctl_clk  (ctl_clk),
    .core_rst (core_rst),
    .rst      (ctl_rst),
    .settled  (ctl_rst_settled)
  );

  // CONFIGURATION AND STATUS
  logic            cfg_enable;
  logic [2:0]      cfg_candidates;
  logic [8:0]      cfg_nice;
  logic            cfg_lazy;
  logic [1:0]      open_tile;
  logic [1:0][7:0] open_tag;

  // DISPATCH
  logic [1:0]        beat_valid;
  logic [1:0]        beat_ready;
  logic [1:0][127:0] beat_data;
  logic [1:0]        beat_last;
  logic [1:0][3:0]   beat_bytes;
  logic [1:0][7:0]   beat_tag;
  logic [1:0]        ev_in_valid;
  logic [4:0]        ev_in_bytes;
  logic [1:0]        ev_in_stall;

  moco_dispatch u_dispatch (
    .clk         (core_clk),
    .rst         (core_rst),
    .ctl_rst     (ctl_rst),
    .test_mode   (test_mode),
    .cfg_enable  (cfg_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_bytes    (in_bytes),
    .in_tag      (in_tag),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_bytes  (beat_bytes),
    .beat_tag    (beat_tag),
    .open_tile   (open_tile),
    .open_tag    (open_tag),
    .ev_in_valid (ev_in_valid),
    .ev_in_bytes (ev_in_bytes),
    .ev_in_stall (ev_in_stall)
  );

  // ENGINES
  logic [1:0]        blk_valid;
  logic [1:0]        blk_ready;
  logic [1:0]        blk_half;
  logic [1:0][10:0]  blk_tokens;
  logic [1:0]        blk_final;
  logic [1:0][7:0]   blk_tag;
  logic [1:0][16:0]  blk_tile_bytes;
  logic [1:0]        tok_req_valid;
  logic [1:0]        tok_req_ready;
  logic [1:0][10:0]  tok_req_addr;
  logic [1:0]        tok_rsp_valid;
  logic [1:0][38:0]  tok_rsp_data;
  logic [1:0]        cnt_req_valid;
  logic [1:0]        cnt_req_ready;
  logic [1:0][6:0]   cnt_req_addr;
  logic [1:0]        cnt_rsp_valid;
  logic [1:0][59:0]  cnt_rsp_data;
  logic [1:0]        cnt_release;
  logic [1:0]        tok_release;

  moco_engine u_engine0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid[0]),
    .beat_ready     (beat_ready[0]),
    .beat_data      (beat_data[0]),
    .beat_last      (beat_last[0]),
    .beat_bytes     (beat_bytes[0]),
    .beat_tag       (beat_tag[0]),
    .cfg_candidates (cfg_candidates),
    .cfg_nice       (cfg_nice),
    .cfg_lazy       (cfg_lazy),
    .blk_valid      (blk_valid[0]),
    .blk_ready      (blk_ready[0]),
    .blk_half       (blk_half[0]),
    .blk_tokens     (blk_tokens[0]),
    .blk_final      (blk_final[0]),
    .blk_tag        (blk_tag[0]),
    .blk_tile_bytes (blk_tile_bytes[0]),
    .tok_req_valid  (tok_req_valid[0]),
    .tok_req_ready  (tok_req_ready[0]),
    .tok_req_addr   (tok_req_addr[0]),
    .tok_rsp_valid  (tok_rsp_valid[0]),
    .tok_rsp_data   (tok_rsp_data[0]),
    .cnt_req_valid  (cnt_req_valid[0]),
    .cnt_req_ready  (cnt_req_ready[0]),
    .cnt_req_addr   (cnt_req_addr[0]),
    .cnt_rsp_valid  (cnt_rsp_valid[0]),
    .cnt_rsp_data   (cnt_rsp_data[0]),
    .cnt_release    (cnt_release[0]),
    .tok_release    (tok_release[0])
  );

  moco_engine u_engine1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid[1]),
    .beat_ready     (beat_ready[1]),
    .beat_data      (beat_data[1]),
    .beat_last      (beat_last[1]),
    .beat_bytes     (beat_bytes[1]),
    .beat_tag       (beat_tag[1]),
    .cfg_candidates (cfg_candidates),
    .cfg_nice       (cfg_nice),
    .cfg_lazy       (cfg_lazy),
    .blk_valid      (blk_valid[1]),
    .blk_ready      (blk_ready[1]),
    .blk_half       (blk_half[1]),
    .blk_tokens     (blk_tokens[1]),
    .blk_final      (blk_final[1]),
    .blk_tag        (blk_tag[1]),
    .blk_tile_bytes (blk_tile_bytes[1]),
    .tok_req_valid  (tok_req_valid[1]),
    .tok_req_ready  (tok_req_ready[1]),
    .tok_req_addr   (tok_req_addr[1]),
    .tok_rsp_valid  (tok_rsp_valid[1]),
    .tok_rsp_data   (tok_rsp_data[1]),
    .cnt_req_valid  (cnt_req_valid[1]),
    .cnt_req_ready  (cnt_req_ready[1]),
    .cnt_req_addr   (cnt_req_addr[1]),
    .cnt_rsp_valid  (cnt_rsp_valid[1]),
    .cnt_rsp_data   (cnt_rsp_data[1]),
    .cnt_release    (cnt_release[1]),
    .tok_release    (tok_release[1])
  );

  // BACK END
  logic         backend_out_valid;
  logic [1:0]   ev_tile_done;
  logic [1:0]   ev_raw_tile;
  logic [1:0]   ev_out_valid;
  logic [4:0]   ev_out_bytes;
  logic         ev_block_done;

  moco_backend u_backend (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_half       (blk_half),
    .blk_tokens     (blk_tokens),
    .blk_final      (blk_final),
    .blk_tag        (blk_tag),
    .blk_tile_bytes (blk_tile_bytes),
    .tok_req_valid  (tok_req_valid),
    .tok_req_ready  (tok_req_ready),
    .tok_req_addr   (tok_req_addr),
    .tok_rsp_valid  (tok_rsp_valid),
    .tok_rsp_data   (tok_rsp_data),
    .cnt_req_valid  (cnt_req_valid),
    .cnt_req_ready  (cnt_req_ready),
    .cnt_req_addr   (cnt_req_addr),
    .cnt_rsp_valid  (cnt_rsp_valid),
    .cnt_rsp_data   (cnt_rsp_data),
    .cnt_release    (cnt_release),
    .tok_release    (tok_release),
    .out_valid      (backend_out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_tag        (out_tag),
    .out_len        (out_len),
    .out_raw        (out_raw),
    .ev_tile_done   (ev_tile_done),
    .ev_raw_tile    (ev_raw_tile),
    .ev_out_valid   (ev_out_valid),
    .ev_out_bytes   (ev_out_bytes),
    .ev_block_done  (ev_block_done)
  );

  // The core reset rises one edge ahead of the first edge that resets the output stage
  assign out_valid = backend_out_valid & ~core_rst;

  // REGISTER FILE
  moco_regs u_regs (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_enable     (cfg_enable),
    .cfg_candidates (cfg_candidates),
    .cfg_nice       (cfg_nice),
    .cfg_lazy       (cfg_lazy),
    .open_tile      (open_tile),
    .open_tag       (open_tag),
    .ev_in_valid    (ev_in_valid),
    .ev_in_bytes    (ev_in_bytes),
    .ev_in_stall    (ev_in_stall),
    .ev_tile_done   (ev_tile_done),
    .ev_raw_tile    (ev_raw_tile),
    .ev_out_valid   (ev_out_valid),
    .ev_out_bytes   (ev_out_bytes),
    .ev_block_done  (ev_block_done)
  );

  // RETURN BUS
  moco_bus_pipe u_bus_pipe (
    .clk     (fabric_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

endmodule
