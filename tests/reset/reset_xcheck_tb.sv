`timescale 1ns/1ps

`ifndef RWC_TOP
`define RWC_TOP tower_rwc
`endif

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int READ_TIMEOUT = 32;               // aclk cycles
  localparam logic [7:0] INFO_ADDRESS = 8'h10;
  localparam int MAX_ERRORS = 20;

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
  logic        north_ready = 1'b0;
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
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `RWC_TOP dut (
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
  // Both clocks change in one process, so the rising edges of clk and aclk fall in the same
  // active region and no domain sees the other's new values at a shared edge.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS AND NORTH INDEX
  logic [10:0] control;
  int          cycle = 0;
  int          errors = 0;
  int          release_cycle;
  bit          checking = 1'b0;

  assign control = {east_valid, north_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
                    axi_rvalid, axi_bresp, axi_rresp};

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("XCHECK ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking && $isunknown(control)) begin
      report($sformatf("east_valid %b north_valid %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b",
                       east_valid, north_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
                       axi_rvalid, axi_bresp, axi_rresp));
    end
    if (checking && $isunknown(north_index)) begin
      report($sformatf("north_index %b", north_index));
    end
  end

  // STREAM STIMULUS
  // The ready inputs stay low, except axi_rready for the INFO read, so that a valid without a
  // reset keeps its unknown value instead of being cleared by the first handshake.
  logic [31:0] pattern = 32'h1234_5678;

  always @(negedge clk) begin
    pattern = pattern ^ (pattern << 13);
    pattern = pattern ^ (pattern >> 17);
    pattern = pattern ^ (pattern << 5);
    west_valid <= pattern[0];
    west_i <= pattern[10:1];
    west_q <= pattern[20:11];
    west_chip <= pattern[22:21];
    west_seg <= 1'b0;
    west_frame <= 1'b0;
  end

  // INFO READ
  task automatic read_info;
    logic [31:0] expected;
    int          waited;

    expected = {16'd0, 8'(dut.LAGS - 16), 8'(dut.LAGS)};

    @(negedge aclk);
    axi_araddr = INFO_ADDRESS;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    if (axi_arready !== 1'b1) begin
      report("INFO read address not accepted");
      axi_arvalid = 1'b0;
      return;
    end
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      report("no read response for INFO");
      axi_rready = 1'b0;
      return;
    end
    if (axi_rdata !== expected || axi_rresp !== 2'b00) begin
      report($sformatf("INFO read %h with RRESP %b, expected %h with OKAY", axi_rdata, axi_rresp, expected));
    end else begin
      $display("XCHECK INFO %h at cycle %0d", axi_rdata, cycle);
    end
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    while (aclk != 1'b0) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    release_cycle = cycle;
    $display("XCHECK released at cycle %0d", cycle);

    repeat (8) @(negedge clk);
    read_info();

    repeat (CHECK_CYCLES) @(negedge clk);
    $display("XCHECK checked %0d cycles from the release", cycle - release_cycle);
    if (errors > 0) begin
      $display("XCHECK %0d errors", errors);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
