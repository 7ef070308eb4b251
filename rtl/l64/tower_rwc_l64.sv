// The 48-bin grade of the correlator macro: tower_rwc at 64 lags, with the same ports. It sets the
// lag count on the shared units and adds no logic.
module tower_rwc_l64 (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        west_valid,
  input  logic [9:0]  west_i,
  input  logic [9:0]  west_q,
  input  logic [1:0]  west_chip,
  input  logic        west_seg,
  input  logic        west_frame,

  output logic        east_valid,
  output logic [9:0]  east_i,
  output logic [9:0]  east_q,
  output logic [1:0]  east_chip,
  output logic        east_seg,
  output logic        east_frame,

  output logic        north_valid,
  input  logic        north_ready,
  output logic [15:0] north_i,
  output logic [15:0] north_q,
  output logic [9:0]  north_index,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched after placement, which connects scan_in and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LAGS = 64;

  tower_rwc #(
    .LAGS (LAGS)
  ) u_core (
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

endmodule
