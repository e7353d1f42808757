// Unit testbench of moco_huff_build against the lengths of model/huffman.py.
module tb_huff_build;

  localparam int WORDS = 16384;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [8:0]  symbols = '0;
  logic [3:0]  max_length = '0;
  logic        load_valid = 1'b0;
  logic        load_ready;
  logic [11:0] load_count = '0;
  logic        done;
  logic        length_enable = 1'b1;
  logic        length_valid;
  logic [8:0]  length_symbol;
  logic [3:0]  length_value;
  logic [15:1][8:0] length_levels;

  logic [31:0] vectors [WORDS];
  int          errors = 0;
  int          reset_errors = 0;
  int          builds = 0;
  logic [3:0]  written [286];
  int          writes = 0;

  moco_huff_build dut (.*);

  always #5 clk = ~clk;

  // CHECKS ON EVERY CYCLE
  always @(posedge clk) begin
    if (rst && (load_ready || done)) begin
      $display("ERROR load_ready or done high in reset");
      reset_errors++;
    end
  end

  // LENGTH STORE
  always @(posedge clk) begin
    if (length_valid) begin
      if (length_symbol >= symbols || written[length_symbol] != 4'd0 || length_value == 4'd0) begin
        $display("ERROR length %0d written to symbol %0d", length_value, length_symbol);
        errors++;
      end else begin
        written[length_symbol] = length_value;
      end
      writes++;
    end
  end

  task automatic pulse_start(input int count, input int limit);
    for (int s = 0; s < 286; s++) written[s] = 4'd0;
    writes     = 0;
    symbols    = 9'(count);
    max_length = 4'(limit);
    start      = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    if (done || !load_ready) begin
      $display("ERROR done high or load_ready low in the cycle after start");
      errors++;
    end
  endtask

  // Sends every count and waits for done. Returns the cycles from the start pulse.
  task automatic run_build(input int base, input int count, input int limit, input bit gaps,
                           output int cycles);
    int sent;
    sent   = 0;
    cycles = 0;
    pulse_start(count, limit);
    while (!done) begin
      bit fire;
      length_enable = !gaps || $urandom % 4 != 0;
      if (sent < count && (!gaps || $urandom % 3 != 0)) begin
        load_valid = 1'b1;
        load_count = 12'(vectors[base + sent]);
      end else begin
        load_valid = 1'b0;
      end
      #2;
      fire = load_valid && load_ready;
      @(posedge clk);
      cycles++;
      if (fire) begin
        sent++;
      end
      #1;
      load_valid    = 1'b0;
      length_enable = 1'b1;
      if (sent == count && load_ready) begin
        $display("ERROR load_ready high after the last count");
        errors++;
        break;
      end
      if (cycles > 20000) begin
        $display("ERROR build did not finish");
        errors++;
        break;
      end
    end
  endtask

  task automatic check_lengths(input int base, input int count, input string name);
    int mismatches;
    int levels [16];
    mismatches = 0;
    for (int d = 0; d < 16; d++) levels[d] = 0;
    for (int s = 0; s < count; s++) begin
      if (written[s] != 4'(vectors[base + s])) begin
        if (mismatches < 4) begin
          $display("ERROR %s symbol %0d length %0d expected %0d", name, s, written[s],
                   vectors[base + s]);
        end
        mismatches++;
      end
      levels[vectors[base + s]]++;
    end
    for (int d = 1; d < 16; d++) begin
      if (int'(length_levels[d]) != levels[d]) begin
        $display("ERROR %s has %0d codes of length %0d, expected %0d", name, length_levels[d], d,
                 levels[d]);
        mismatches++;
      end
    end
    if (writes != count - levels[0]) begin
      $display("ERROR %s wrote %0d lengths, expected %0d", name, writes, count - levels[0]);
      mismatches++;
    end
    errors += mismatches;
  endtask

  initial begin
    int total;
    int index;
    int count;
    int limit;
    int expected;
    int cycles;
    int first_base;
    int first_count;
    int first_limit;

    $readmemh("huff_vectors.hex", vectors);
    total = int'(vectors[0]);
    index = 1;

    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // MODEL VECTORS
    for (int v = 0; v < total; v++) begin
      bit gaps;
      count    = int'(vectors[index]);
      limit    = int'(vectors[index + 1]);
      expected = int'(vectors[index + 2]);
      gaps     = (v % 5 == 4);
      run_build(index + 3, count, limit, gaps, cycles);
      check_lengths(index + 3 + count, count, $sformatf("vector %0d", v));
      if (!gaps && cycles != expected) begin
        $display("ERROR vector %0d took %0d cycles, model gives %0d", v, cycles, expected);
        errors++;
      end
      $display("vector %0d: %0d symbols, limit %0d, %0d cycles%s", v, count, limit, cycles,
               gaps ? " with load gaps" : "");
      if (v == 0) begin
        first_base  = index + 3;
        first_count = count;
        first_limit = limit;
      end
      // done must hold until the next start
      repeat (3) @(posedge clk);
      #1;
      if (!done) begin
        $display("ERROR done dropped before the next start");
        errors++;
      end
      builds++;
      index += 3 + 2 * count;
    end

    // RESTART IN MID-BUILD
    begin
      int mid_base;
      int mid_count;
      mid_base  = 1 + 3;
      mid_count = int'(vectors[1]);
      pulse_start(mid_count, int'(vectors[2]));
      for (int s = 0; s < mid_count / 2; s++) begin
        load_valid = 1'b1;
        load_count = 12'(vectors[mid_base + ((s * 7) % mid_count)] + 12'd3);
        @(posedge clk);
        #1;
      end
      load_valid = 1'b0;
      run_build(first_base, first_count, first_limit, 1'b0, cycles);
      check_lengths(first_base + first_count, first_count, "restart");
      builds++;
    end

    // RESET IN MID-BUILD, THEN START IN THE FIRST CYCLE AFTER IT
    begin
      int last_base;
      int last_count;
      int last_limit;
      last_base  = index;
      last_count = 0;
      index = 1;
      for (int v = 0; v < total; v++) begin
        count = int'(vectors[index]);
        if (count == 286 && v >= 18) begin
          last_base  = index;
          last_count = count;
          last_limit = int'(vectors[index + 1]);
        end
        index += 3 + 2 * count;
      end
      run_build(last_base + 3, last_count, last_limit, 1'b0, cycles);
      pulse_start(last_count, last_limit);
      for (int s = 0; s < last_count; s++) begin
        load_valid = 1'b1;
        load_count = 12'(vectors[last_base + 3 + s]);
        @(posedge clk);
        #1;
      end
      load_valid = 1'b0;
      repeat (100) @(posedge clk);
      #1;
      rst = 1'b1;
      @(posedge clk);
      #1;
      if (done || load_ready) begin
        $display("ERROR done or load_ready high after reset");
        errors++;
      end
      rst = 1'b0;
      run_build(last_base + 3, last_count, last_limit, 1'b0, cycles);
      check_lengths(last_base + 3 + last_count, last_count, "after reset");
      if (cycles != int'(vectors[last_base + 2])) begin
        $display("ERROR build after reset took %0d cycles, model gives %0d", cycles,
                 vectors[last_base + 2]);
        errors++;
      end
      builds++;
    end

    errors += reset_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors in %0d builds", errors, builds);
    end
    $display("PASS %0d builds", builds);
    $finish;
  end

endmodule
