// Scan shift flush through every chain of the stitched netlist.
`ifndef RWC_TOP
`define RWC_TOP tower_rwc
`endif

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;   // 100 MHz shift on both clocks
  localparam int MARGIN = 256;     // cycles compared once the longest chain is full

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  int          length [CHAINS];
  logic [31:0] state [CHAINS];
  logic [31:0] expected_state [CHAINS];   // the pattern, length[k] cycles behind
  logic        input_bit [CHAINS];
  logic        expected_bit [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];
  int          cycles;
  int          longest;
  int          value;
  bit          failed;

  `RWC_TOP dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (1'b1),
    .aresetn     (1'b1),
    .west_valid  (1'b0),
    .west_i      (10'd0),
    .west_q      (10'd0),
    .west_chip   (2'd0),
    .west_seg    (1'b0),
    .west_frame  (1'b0),
    .east_valid  (),
    .east_i      (),
    .east_q      (),
    .east_chip   (),
    .east_seg    (),
    .east_frame  (),
    .north_valid (),
    .north_ready (1'b0),
    .north_i     (),
    .north_q     (),
    .north_index (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (8'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (8'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks shift at the same rate with rising edges aligned.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) aclk = ~aclk;

  // PATTERN
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // FLUSH
  // Each flop inverts, so a bit leaves chain k after length[k] edges, inverted when that is odd.
  // The pattern changes in one cycle of eight on average, which keeps the logic behind the flops
  // quiet enough for a short run. Every change still shows a chain that is a flop short or long.
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value <= 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      longest = length[k] > longest ? length[k] : longest;
      state[k] = 32'h1234_5678 + 32'h9e37_79b9 * (k + 1);
      expected_state[k] = state[k];
      input_bit[k] = 1'b0;
      expected_bit[k] = 1'b0;
      compared[k] = 0;
      mismatches[k] = 0;
      first_miss[k] = -1;
    end

    cycles = longest + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected_state[k] = next_state(expected_state[k]);
          expected_bit[k] ^= expected_state[k][2:0] == 3'd0;
          expected = expected_bit[k] ^ length[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_miss[k] < 0) begin
              first_miss[k] = cycle;
            end
          end
        end
        state[k] = next_state(state[k]);
        input_bit[k] ^= state[k][2:0] == 3'd0;
        scan_in[k] = input_bit[k];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", k, length[k], compared[k], mismatches[k]);
      if (mismatches[k] > 0 || compared[k] < MARGIN) begin
        $display("SCAN SHIFT FAIL: chain %0d, first mismatch in cycle %0d", k, first_miss[k]);
        failed = 1;
      end
    end
    if (!failed) begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
