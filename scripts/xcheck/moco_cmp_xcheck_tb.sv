`timescale 1ns/1ps

module moco_cmp_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #0.5 fabric_clk = ~fabric_clk;

  // PORTS
  logic          core_rst_n = 1'b0;
  logic          ctl_phase;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [127:0]  in_data = '0;
  logic          in_last = 1'b0;
  logic [3:0]    in_bytes = '0;
  logic [7:0]    in_tag = '0;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [127:0]  out_data;
  logic          out_last;
  logic [7:0]    out_tag;
  logic [16:0]   out_len;
  logic          out_raw;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [11:0]   axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b1;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [11:0]   axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b1;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [575:0]  bus_in = '0;
  logic [575:0]  bus_out;

  moco_cmp dut (.*);

  // UNKNOWN CONTROL OUTPUTS
  // Checked mid-cycle from the first core edge after core_rst_n rises until it falls again.
  logic [9:0] controls;
  logic       checking = 1'b0;
  int         checked = 0;
  int         unknown = 0;
  int         unknown_by_output [10];
  string      names [10] = '{"ctl_phase", "axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready",
                             "axi_awready", "out_raw", "out_last", "out_valid", "in_ready"};

  assign controls = {in_ready, out_valid, out_last, out_raw, axi_awready, axi_wready,
                     axi_bvalid, axi_arready, axi_rvalid, ctl_phase};

  always @(posedge core_clk) begin
    checking <= core_rst_n;
  end

  always @(negedge core_rst_n) begin
    checking <= 1'b0;
  end

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      checked++;
      for (int k = 0; k < 10; k++) begin
        if ($isunknown(controls[k])) begin
          unknown_by_output[k]++;
        end
      end
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xcheck: unknown at %0.3f ns: in_ready %b out_valid %b out_last %b out_raw %b awready %b wready %b bvalid %b arready %b rvalid %b ctl_phase %b",
                   $realtime, in_ready, out_valid, out_last, out_raw, axi_awready, axi_wready,
                   axi_bvalid, axi_arready, axi_rvalid, ctl_phase);
        end
      end
    end
  end

  // STIMULUS
  int tiles_out = 0;

  task automatic finish_run(input logic complete);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output, %0d tiles out", checked, unknown, tiles_out);
    for (int k = 9; k >= 0; k--) begin
      if (unknown_by_output[k] > 0) begin
        $display("xcheck: %s unknown in %0d cycles", names[k], unknown_by_output[k]);
      end
    end
    if (complete && unknown == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready && out_last === 1'b1) begin
      tiles_out++;
    end
  end

  task automatic send_tile(input logic [7:0] tag, input int length);
    int sent;
    sent = 0;
    while (sent < length) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_tag = tag;
      in_last = (length - sent) <= 16;
      in_bytes = in_last ? 4'(length - sent) : 4'd0;
      for (int k = 0; k < 16; k++) begin
        in_data[8*k +: 8] = 8'h61 + 8'((sent + k) % 7);
      end
      @(posedge core_clk);
      while (in_ready !== 1'b1) begin
        @(posedge core_clk);
      end
      sent += 16;
    end
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  // A core edge is a control edge when ctl_phase is high in the cycle before it
  task automatic control_edge();
    forever begin
      @(negedge core_clk);
      if (ctl_phase === 1'b1) begin
        @(posedge core_clk);
        break;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    control_edge();
    while (axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
      control_edge();
    end
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    control_edge();
    while (axi_arready !== 1'b1) begin
      control_edge();
    end
    @(negedge core_clk);
    axi_arvalid = 1'b0;
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;

    // FIRST RUN
    axi_read(12'h000);
    axi_write(12'h004, 32'h0040_0411);
    fork
      send_tile(8'h5A, 40);
      axi_read(12'h024);
    join
    send_tile(8'h5B, 300);
    for (int cycle = 0; cycle < 6000 && tiles_out < 2; cycle++) begin
      @(posedge core_clk);
    end

    // RESET IN MID-TILE
    fork
      send_tile(8'h5C, 2000);
      begin
        repeat (40) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
    join_any
    disable fork;
    in_valid = 1'b0;

    // FIRST ACCESS AFTER RESET
    axi_read(12'h020);
    send_tile(8'h5D, 20);
    repeat (1000) @(posedge core_clk);

    finish_run(1'b1);
  end

  // WATCHDOG
  // Stimulus that waits on a stuck clock or handshake would hang, so the run
  // ends at a fixed time and fails.
  initial begin
    #12000;
    $display("xcheck: stimulus did not finish in 12 us");
    finish_run(1'b0);
  end

endmodule
