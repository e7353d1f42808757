// The RTL under test beside a reference commit of it, stopping on the first difference.
module moco_cmp (
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  output logic          ctl_phase,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_last,
  input  logic [3:0]    in_bytes,
  input  logic [7:0]    in_tag,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_last,
  output logic [7:0]    out_tag,
  output logic [16:0]   out_len,
  output logic          out_raw,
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
  input  logic [575:0]  bus_in,
  output logic [575:0]  bus_out
);

  dut_moco_cmp u_new (.*);

  logic          ref_ctl_phase;
  logic [7:0]    ref_scan_out;
  logic          ref_in_ready;
  logic          ref_out_valid;
  logic [127:0]  ref_out_data;
  logic          ref_out_last;
  logic [7:0]    ref_out_tag;
  logic [16:0]   ref_out_len;
  logic          ref_out_raw;
  logic          ref_axi_awready, ref_axi_wready, ref_axi_bvalid, ref_axi_arready, ref_axi_rvalid;
  logic [1:0]    ref_axi_bresp, ref_axi_rresp;
  logic [31:0]   ref_axi_rdata;
  logic [575:0]  ref_bus_out;

  ref_moco_cmp u_ref (
    .core_clk, .fabric_clk, .core_rst_n, .ctl_phase (ref_ctl_phase),
    .scan_en, .test_mode, .scan_in, .scan_out (ref_scan_out),
    .in_valid, .in_ready (ref_in_ready), .in_data, .in_last, .in_bytes, .in_tag,
    .out_valid (ref_out_valid), .out_ready, .out_data (ref_out_data), .out_last (ref_out_last),
    .out_tag (ref_out_tag), .out_len (ref_out_len), .out_raw (ref_out_raw),
    .axi_awvalid, .axi_awready (ref_axi_awready), .axi_awaddr, .axi_wvalid, .axi_wready (ref_axi_wready),
    .axi_wdata, .axi_wstrb, .axi_bvalid (ref_axi_bvalid), .axi_bready, .axi_bresp (ref_axi_bresp),
    .axi_arvalid, .axi_arready (ref_axi_arready), .axi_araddr, .axi_rvalid (ref_axi_rvalid),
    .axi_rready, .axi_rdata (ref_axi_rdata), .axi_rresp (ref_axi_rresp),
    .bus_in, .bus_out (ref_bus_out)
  );

  logic [127:0] ref_data;
`ifdef LOCKSTEP_BREAK
  // A fault on purpose, for the self-test
  assign ref_data = ref_out_data ^ {127'd0, ref_out_valid && ref_out_last};
`else
  assign ref_data = ref_out_data;
`endif

  wire [1023:0] new_view  = {ctl_phase, scan_out, in_ready, out_valid, out_data, out_last, out_tag, out_len, out_raw,
                             axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
  wire [1023:0] ref_view = {ref_ctl_phase, ref_scan_out, ref_in_ready, ref_out_valid, ref_data, ref_out_last, ref_out_tag, ref_out_len, ref_out_raw,
                             ref_axi_awready, ref_axi_wready, ref_axi_bvalid, ref_axi_arready, ref_axi_rvalid, ref_axi_bresp, ref_axi_rresp, ref_axi_rdata};

  longint unsigned compared = 0;
  longint unsigned beats = 0;

  always @(negedge core_clk) begin
    compared++;
    if (out_valid && out_ready) beats++;
    if (new_view !== ref_view) begin
      $display("LOCKSTEP MISMATCH at core cycle %0d: new %h reference %h", compared, new_view ^ ref_view, ref_view);
      $fatal(1, "lockstep");
    end
  end

  always @(negedge fabric_clk) begin
    if (bus_out !== ref_bus_out) begin
      $display("LOCKSTEP MISMATCH on bus_out");
      $fatal(1, "lockstep");
    end
  end

  // engine inputs and the tokens on their way to the back end
  longint unsigned tokens = 0;

  for (genvar e = 0; e < 2; e++) begin : g_inner
    always @(negedge core_clk) begin
      if (u_new.beat_valid[e] !== u_ref.beat_valid[e] || u_new.beat_ready[e] !== u_ref.beat_ready[e]
          || (u_new.beat_valid[e] && {u_new.beat_data[e], u_new.beat_last[e], u_new.beat_bytes[e], u_new.beat_tag[e]}
                                 !== {u_ref.beat_data[e], u_ref.beat_last[e], u_ref.beat_bytes[e], u_ref.beat_tag[e]})) begin
        $display("LOCKSTEP MISMATCH on engine %0d beats at core cycle %0d", e, compared);
        $fatal(1, "lockstep");
      end
      if (u_new.blk_valid[e] !== u_ref.blk_valid[e] || u_new.blk_ready[e] !== u_ref.blk_ready[e]
          || u_new.tok_req_valid[e] !== u_ref.tok_req_valid[e] || u_new.tok_rsp_valid[e] !== u_ref.tok_rsp_valid[e]
          || (u_new.tok_rsp_valid[e] && u_new.tok_rsp_data[e] !== u_ref.tok_rsp_data[e])
          || (u_new.blk_valid[e] && {u_new.blk_tokens[e], u_new.blk_final[e], u_new.blk_tag[e]}
                                !== {u_ref.blk_tokens[e], u_ref.blk_final[e], u_ref.blk_tag[e]})) begin
        $display("LOCKSTEP MISMATCH on engine %0d blocks or tokens at core cycle %0d", e, compared);
        $fatal(1, "lockstep");
      end
      if (u_new.tok_rsp_valid[e]) tokens++;
    end
  end

  final $display("LOCKSTEP %0d tokens compared", tokens);
  final $display("LOCKSTEP %0d core cycles compared, %0d output beats", compared, beats);

endmodule
