// Accesses, commits and clears that meet the start of a clk or aclk reset.
`timescale 1ps/1ps

module reset_entry_tb;

  localparam int CLK_HALF = 500;
  localparam int ACLK_HALF = 1000;
  localparam int TIMEOUT = 400;                   // aclk cycles

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] DROPS = 8'h08;
  localparam logic [7:0] OFFSET = 8'h0C;
  localparam logic [7:0] HYP = 8'h40;

  localparam logic [1:0] OKAY = 2'b00;

  // REGISTER VALUES
  localparam logic [8:0] WRITTEN_OFFSET = 9'h15B;
  localparam int WRITTEN_HYPOTHESIS = 5;
  localparam logic [7:0] WRITTEN_RATE = 8'hA7;
  localparam logic [15:0] WRITTEN_STEP = 16'h1234;
  localparam int SET_HYPOTHESIS = 2;
  localparam logic [8:0] FIRST_OFFSET = 9'h0C3;
  localparam logic [7:0] FIRST_RATE = 8'h31;
  localparam logic [15:0] FIRST_STEP = 16'h4321;
  localparam logic [8:0] SECOND_OFFSET = 9'h1E5;
  localparam logic [7:0] SECOND_RATE = 8'hD2;
  localparam logic [15:0] SECOND_STEP = 16'hBEEF;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        west_valid = 1'b0;
  logic [9:0]  west_i = '0;
  logic [9:0]  west_q = '0;
  logic [1:0]  west_chip = '0;
  logic        west_seg = 1'b0;
  logic        west_frame = 1'b0;
  logic        east_valid;
  logic [9:0]  east_i;
  logic [9:0]  east_q;
  logic [1:0]  east_chip;
  logic        east_seg;
  logic        east_frame;
  logic        north_valid;
  logic        north_ready = 1'b1;
  logic [15:0] north_i;
  logic [15:0] north_q;
  logic [9:0]  north_index;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tower_rwc dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .west_valid  (west_valid),
    .west_i      (west_i),
    .west_q      (west_q),
    .west_chip   (west_chip),
    .west_seg    (west_seg),
    .west_frame  (west_frame),
    .east_valid  (east_valid),
    .east_i      (east_i),
    .east_q      (east_q),
    .east_chip   (east_chip),
    .east_seg    (east_seg),
    .east_frame  (east_frame),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .north_i     (north_i),
    .north_q     (north_q),
    .north_index (north_index),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    forever #CLK_HALF clk = ~clk;
  end

  // Rising edges of aclk fall on every second rising edge of clk.
  initial begin
    #CLK_HALF;
    forever begin
      aclk = 1'b1;
      #ACLK_HALF;
      aclk = 1'b0;
      #ACLK_HALF;
    end
  end

  // CHECKS
  string test_name = "";
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  task automatic check_readies_low(input string when);
    check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
          $sformatf("ready outputs aw/w/ar = %b%b%b %s, expected 000", axi_awready, axi_wready, axi_arready,
                    when));
  endtask

  function automatic bit readies_high();
    return axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1;
  endfunction

  // AXI4-LITE
  // Every task below starts and ends 100 ps after an aclk edge.
  task automatic wait_readies();
    int cycles = 0;
    while (!readies_high()) begin
      @(posedge aclk);
      #100;
      cycles++;
      if (cycles > TIMEOUT) begin
        $display("ERROR %0t ps: ready outputs never rose", $time);
        $display("FAIL %s", test_name);
        $finish;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                output logic [1:0] response);
    bit address_held = 1'b0;
    bit data_held = 1'b0;
    bit address_taken;
    bit data_taken;
    int cycles = 0;

    axi_bready = 1'b1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (!(address_held && data_held)) begin
      address_taken = axi_awready === 1'b1;
      data_taken = axi_wready === 1'b1;
      @(posedge aclk);
      #100;
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_held = 1'b1;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_held = 1'b1;
      end
      if (++cycles > TIMEOUT) begin
        $display("ERROR %0t ps: write to 0x%02h not accepted", $time, address);
        $display("FAIL %s", test_name);
        $finish;
      end
    end

    while (axi_bvalid !== 1'b1) begin
      @(posedge aclk);
      #100;
      if (++cycles > TIMEOUT) begin
        $display("ERROR %0t ps: no response to the write to 0x%02h", $time, address);
        $display("FAIL %s", test_name);
        $finish;
      end
    end
    response = axi_bresp;
    @(posedge aclk);
    #100;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    bit address_taken;
    int cycles = 0;

    axi_rready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arvalid) begin
      address_taken = axi_arready === 1'b1;
      @(posedge aclk);
      #100;
      if (address_taken) begin
        axi_arvalid = 1'b0;
      end
      if (++cycles > TIMEOUT) begin
        $display("ERROR %0t ps: read of 0x%02h not accepted", $time, address);
        $display("FAIL %s", test_name);
        $finish;
      end
    end

    while (axi_rvalid !== 1'b1) begin
      @(posedge aclk);
      #100;
      if (++cycles > TIMEOUT) begin
        $display("ERROR %0t ps: no response to the read of 0x%02h", $time, address);
        $display("FAIL %s", test_name);
        $finish;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    @(posedge aclk);
    #100;
  endtask

  task automatic write_expect_okay(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_register(address, data, response);
    check(response === OKAY, $sformatf("write to 0x%02h gave response %b", address, response));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    read_register(address, data, response);
    check(response === OKAY, $sformatf("read of 0x%02h gave response %b", address, response));
    check((data & mask) === (expected & mask),
          $sformatf("%s reads 0x%08h under mask 0x%08h, expected 0x%08h", what, data & mask, mask,
                    expected & mask));
  endtask

  // Present one write so that both holders take it at the next aclk edge (E - 2). The task returns 100 ps
  // after that edge, so the next aclk edge is E.
  task automatic present_write(input logic [7:0] address, input logic [31:0] data);
    check(readies_high() && axi_bvalid === 1'b0, "holders not empty before the timed write");
    axi_bready = 1'b1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    @(posedge aclk);
    #100;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  // SAMPLE STREAM
  // Drive one sample 100 ps after a clk edge and return 100 ps after the edge W that captures it.
  task automatic send_sample(input logic valid, input logic frame, input logic segment);
    west_valid = valid;
    west_frame = frame;
    west_seg = segment;
    west_chip = 2'b01;
    west_i = 10'd17;
    west_q = -10'sd9;
    @(posedge clk);
    #100;
  endtask

  task automatic stop_stream();
    west_valid = 1'b0;
    west_frame = 1'b0;
    west_seg = 1'b0;
  endtask

  // SNAPSHOTS
  task automatic check_snapshot(input int half, input logic [8:0] offset, input int hypothesis,
                                input logic [7:0] rate, input logic [15:0] step, input string what);
    logic [8:0] held_offset;
    logic [7:0] held_rate;
    logic [15:0] held_step;

    held_offset = dut.u_config.snap_offset[half];
    held_rate = dut.snap_rate[half*128 + hypothesis*8 +: 8];
    held_step = dut.snap_step[half*256 + hypothesis*16 +: 16];
    check(held_offset === offset,
          $sformatf("%s: snapshot[%0d] offset 0x%03h, expected 0x%03h", what, half, held_offset, offset));
    check(held_rate === rate,
          $sformatf("%s: snapshot[%0d] rate[%0d] 0x%02h, expected 0x%02h", what, half, hypothesis, held_rate,
                    rate));
    check(held_step === step,
          $sformatf("%s: snapshot[%0d] step[%0d] 0x%04h, expected 0x%04h", what, half, hypothesis, held_step,
                    step));
  endtask

  // START
  task automatic start();
    repeat (6) @(posedge aclk);
    #250;
    rst_n = 1'b1;
    aresetn = 1'b1;
    @(posedge aclk);
    #100;
    wait_readies();
  endtask

  task automatic release_aresetn();
    repeat (3) @(posedge aclk);
    #250;
    aresetn = 1'b1;
    @(posedge aclk);
    #100;
    wait_readies();
  endtask

  // COMMIT AT CLK RESET
  task automatic commit_at_clk_reset();
    start();
    write_expect_okay(OFFSET, {23'd0, WRITTEN_OFFSET});
    write_expect_okay(HYP + 8'(4 * WRITTEN_HYPOTHESIS), {WRITTEN_STEP, 8'd0, WRITTEN_RATE});
    read_expect(CONTROL, 32'h1, 32'h0, "COMMIT before the commit write");

    // rst_n falls 250 ps after E - 1, so C = E, and rises 250 ps after E + 4, so R = E + 6.
    present_write(CONTROL, 32'h1);
    @(posedge clk);
    #250;
    rst_n = 1'b0;

    @(posedge clk);
    #100;
    check(axi_bvalid === 1'b1, "no write response raised at E = C");
    check(axi_bresp === OKAY, $sformatf("write response at E is %b", axi_bresp));
    check_readies_low("after aclk edge E with rst_n low");

    // RELEASE
    for (int edge_index = 1; edge_index <= 7; edge_index++) begin
      @(posedge clk);
      #100;
      check_readies_low($sformatf("after clk edge E + %0d", edge_index));
      if (edge_index == 4) begin
        #150;
        rst_n = 1'b1;
      end
    end
    @(posedge clk);
    #100;
    check(readies_high(), "ready outputs not raised at the first aclk edge after R");
    wait_readies();

    // AFTER THE RESET
    read_expect(CONTROL, 32'h1, 32'h1, "COMMIT after the clk reset");
    read_expect(OFFSET, 32'h1FF, {23'd0, WRITTEN_OFFSET}, "OFFSET after the clk reset");
    check_snapshot(0, 9'd0, WRITTEN_HYPOTHESIS, 8'd0, 16'd0, "after the clk reset");
    check_snapshot(1, 9'd0, WRITTEN_HYPOTHESIS, 8'd0, 16'd0, "after the clk reset");

    // FRAME STROBE
    send_sample(1'b1, 1'b1, 1'b1);
    repeat (3) send_sample(1'b1, 1'b0, 1'b0);
    stop_stream();
    check_snapshot(0, WRITTEN_OFFSET, WRITTEN_HYPOTHESIS, WRITTEN_RATE, WRITTEN_STEP,
                   "frame after the clk reset");
    @(posedge aclk);
    #100;
    read_expect(CONTROL, 32'h1, 32'h0, "COMMIT after the frame strobe");
  endtask

  // VALID AT ACLK RESET
  task automatic valid_at_aclk_reset();
    int cycles = 0;
    start();

    // PENDING RESPONSES
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = OFFSET;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0AB;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = CONTROL;
    @(posedge aclk);
    #100;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    while (!(axi_bvalid === 1'b1 && axi_rvalid === 1'b1)) begin
      @(posedge aclk);
      #100;
      if (++cycles > 8) begin
        $display("ERROR %0t ps: responses not raised, bvalid %b rvalid %b", $time, axi_bvalid, axi_rvalid);
        $display("FAIL %s", test_name);
        $finish;
      end
    end
    repeat (2) @(posedge aclk);
    #100;
    check(axi_bvalid === 1'b1 && axi_rvalid === 1'b1, "responses did not hold with bready and rready low");

    // aresetn falls 250 ps after aclk edge A and rises 250 ps after A + 6, so Ra = A + 10.
    @(posedge aclk);
    #250;
    aresetn = 1'b0;
    #1;
    check_readies_low("1 ps after the fall of aresetn");
    #499;
    check(axi_bvalid === 1'b0, "axi_bvalid still 1 500 ps after the fall of aresetn");
    check(axi_rvalid === 1'b0, "axi_rvalid still 1 500 ps after the fall of aresetn");
    check_readies_low("500 ps after the fall of aresetn");

    // RELEASE
    for (int edge_index = 1; edge_index <= 11; edge_index++) begin
      @(posedge clk);
      #100;
      check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0,
            $sformatf("response valid %b%b after clk edge A + %0d", axi_bvalid, axi_rvalid, edge_index));
      check_readies_low($sformatf("after clk edge A + %0d", edge_index));
      if (edge_index == 6) begin
        #150;
        aresetn = 1'b1;
      end
    end
    @(posedge clk);
    #100;
    check(readies_high(), "ready outputs not raised at Ra + 2");

    // FIRST ACCESS AFTER THE RESET
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    #1;
    check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "a dropped response appeared after the aclk reset");
    #99;
    wait_readies();
    read_expect(OFFSET, 32'h1FF, 32'h0, "OFFSET after the aclk reset");
  endtask

  // ACLK RESET AT STROBE
  task automatic aclk_reset_at_strobe();
    start();

    // FIRST SET
    write_expect_okay(OFFSET, {23'd0, FIRST_OFFSET});
    write_expect_okay(HYP + 8'(4 * SET_HYPOTHESIS), {FIRST_STEP, 8'd0, FIRST_RATE});
    write_expect_okay(CONTROL, 32'h1);

    // BROKEN FIRST FRAME
    @(posedge clk);
    #100;
    send_sample(1'b1, 1'b1, 1'b1);
    send_sample(1'b1, 1'b0, 1'b0);
    send_sample(1'b1, 1'b0, 1'b0);
    send_sample(1'b1, 1'b0, 1'b1);
    stop_stream();
    repeat (4) @(posedge aclk);
    #100;
    check_snapshot(0, FIRST_OFFSET, SET_HYPOTHESIS, FIRST_RATE, FIRST_STEP, "first frame");
    read_expect(CONTROL, 32'h1, 32'h0, "COMMIT after the first frame");
    read_expect(STATUS, 32'h1, 32'h1, "FRAMING after the broken frame");
    read_expect(DROPS, 32'hFFFF_0000, 32'h0001_0000, "FRAMING_DROPS after the broken frame");

    // SECOND SET
    write_expect_okay(OFFSET, {23'd0, SECOND_OFFSET});
    write_expect_okay(HYP + 8'(4 * SET_HYPOTHESIS), {SECOND_STEP, 8'd0, SECOND_RATE});
    write_expect_okay(CONTROL, 32'h1);
    read_expect(CONTROL, 32'h1, 32'h1, "COMMIT before the second frame");

    // STROBE AT W
    // aresetn falls 300 ps after the strobe edge W, so Ca = W + 1.
    @(posedge clk);
    #100;
    west_valid = 1'b1;
    west_frame = 1'b1;
    west_seg = 1'b1;
    @(posedge clk);
    #100;
    west_frame = 1'b0;
    west_seg = 1'b0;
    #200;
    aresetn = 1'b0;
    @(posedge clk);
    #100;
    send_sample(1'b1, 1'b0, 1'b0);
    send_sample(1'b1, 1'b0, 1'b0);
    stop_stream();
    check_snapshot(0, SECOND_OFFSET, SET_HYPOTHESIS, SECOND_RATE, SECOND_STEP,
                   "frame with aresetn falling after W");

    release_aresetn();
    read_expect(CONTROL, 32'h1, 32'h0, "COMMIT after the aclk reset");
    read_expect(OFFSET, 32'h1FF, 32'h0, "OFFSET after the aclk reset");
    check_snapshot(0, SECOND_OFFSET, SET_HYPOTHESIS, SECOND_RATE, SECOND_STEP, "after the aclk reset");
    read_expect(STATUS, 32'h1, 32'h1, "FRAMING after the aclk reset alone");

    // STATUS CLEAR AT W
    // The clear is performed at aclk edge W and applied at W + 1, which is also Ca.
    present_write(STATUS, 32'h1);
    @(posedge aclk);
    #100;
    check(axi_bvalid === 1'b1, "STATUS clear not performed at W");
    #200;
    aresetn = 1'b0;
    release_aresetn();
    read_expect(STATUS, 32'h1, 32'h0, "FRAMING after a clear performed before Ca");
    read_expect(DROPS, 32'hFFFF_0000, 32'h0, "FRAMING_DROPS after a clear performed before Ca");
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (test_name == "commit_at_clk_reset") begin
      commit_at_clk_reset();
    end else if (test_name == "valid_at_aclk_reset") begin
      valid_at_aclk_reset();
    end else if (test_name == "aclk_reset_at_strobe") begin
      aclk_reset_at_strobe();
    end else begin
      $display("ERROR unknown test '%s'", test_name);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("ERROR %0t ps: watchdog expired", $time);
    $display("FAIL %s", test_name);
    $finish;
  end

endmodule
