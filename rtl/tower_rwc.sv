// Range-walk correlator macro top level.
module tower_rwc #(
  parameter int LAGS = 48
) (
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

  // RESETS
  logic clk_rst_n;
  logic aclk_rst_n;
  logic clk_reset_seen;
  logic aclk_reset_seen;

  rwc_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (clk_rst_n)
  );

  rwc_reset_sync u_aclk_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (scan_mode),
    .rst_out_n (aclk_rst_n)
  );

  assign scan_out = 8'd0;

  // STREAM PORTS
  logic       w_valid;
  logic [9:0] w_i;
  logic [9:0] w_q;
  logic [1:0] w_chip;
  logic       w_seg;
  logic       w_frame;

  rwc_stream_ports u_ports (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .west_valid (west_valid),
    .west_i     (west_i),
    .west_q     (west_q),
    .west_chip  (west_chip),
    .west_seg   (west_seg),
    .west_frame (west_frame),
    .east_valid (east_valid),
    .east_i     (east_i),
    .east_q     (east_q),
    .east_chip  (east_chip),
    .east_seg   (east_seg),
    .east_frame (east_frame),
    .w_valid    (w_valid),
    .w_i        (w_i),
    .w_q        (w_q),
    .w_chip     (w_chip),
    .w_seg      (w_seg),
    .w_frame    (w_frame)
  );

  // REGISTERS AND CONFIGURATION
  logic [8:0]       reg_offset;
  logic [16*8-1:0]  reg_rate;
  logic [16*16-1:0] reg_step;
  logic             req_toggle;
  logic             ack_toggle;
  logic             clear_framing_toggle;
  logic             clear_overrun_toggle;
  logic             status_framing;
  logic             status_overrun;
  logic [15:0]      drops_overrun;
  logic [15:0]      drops_framing;
  logic             pass_busy;
  logic             in_frame;

  logic               snap_take;
  logic               snap_half;
  logic               err_framing;
  logic               err_overrun;
  logic [8:0]         take_offset;
  logic [2*16*8-1:0]  snap_rate;
  logic [2*16*16-1:0] snap_step;

  rwc_axi_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .aclk                 (aclk),
    .aclk_rst_n           (aclk_rst_n),
    .clk_rst_n            (clk_rst_n),
    .aclk_reset_seen      (aclk_reset_seen),
    .clk_reset_seen       (clk_reset_seen),
    .scan_en              (scan_en),
    .axi_awaddr           (axi_awaddr),
    .axi_wdata            (axi_wdata),
    .axi_araddr           (axi_araddr),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .reg_offset           (reg_offset),
    .reg_rate             (reg_rate),
    .reg_step             (reg_step),
    .req_toggle           (req_toggle),
    .ack_toggle           (ack_toggle),
    .clear_framing_toggle (clear_framing_toggle),
    .clear_overrun_toggle (clear_overrun_toggle),
    .status_framing       (status_framing),
    .status_overrun       (status_overrun),
    .drops_overrun        (drops_overrun),
    .drops_framing        (drops_framing),
    .pass_busy            (pass_busy),
    .in_frame             (in_frame)
  );

  rwc_config u_config (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .aclk_rst_n           (aclk_rst_n),
    .clk_reset_seen       (clk_reset_seen),
    .aclk_reset_seen      (aclk_reset_seen),
    .reg_offset           (reg_offset),
    .reg_rate             (reg_rate),
    .reg_step             (reg_step),
    .req_toggle           (req_toggle),
    .ack_toggle           (ack_toggle),
    .clear_framing_toggle (clear_framing_toggle),
    .clear_overrun_toggle (clear_overrun_toggle),
    .snap_take            (snap_take),
    .snap_half            (snap_half),
    .take_offset          (take_offset),
    .snap_rate            (snap_rate),
    .snap_step            (snap_step),
    .err_framing          (err_framing),
    .err_overrun          (err_overrun),
    .status_framing       (status_framing),
    .status_overrun       (status_overrun),
    .drops_overrun        (drops_overrun),
    .drops_framing        (drops_framing)
  );

  // FRAME CONTROL
  logic [1:0] half_busy;
  logic       take_sample;
  logic       segment_start;
  logic       segment_end;
  logic       dump_half;
  logic [4:0] dump_segment;
  logic       dump_frame_end;

  rwc_frame_ctrl u_frame (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .w_valid        (w_valid),
    .w_seg          (w_seg),
    .w_frame        (w_frame),
    .half_busy      (half_busy),
    .snap_take      (snap_take),
    .snap_half      (snap_half),
    .err_framing    (err_framing),
    .err_overrun    (err_overrun),
    .in_frame       (in_frame),
    .take_sample    (take_sample),
    .segment_start  (segment_start),
    .segment_end    (segment_end),
    .dump_half      (dump_half),
    .dump_segment   (dump_segment),
    .dump_frame_end (dump_frame_end)
  );

  // CORRELATION
  logic [LAGS-1:0]    window_nonzero;
  logic [LAGS-1:0]    window_negative;
  logic               sums_final;
  logic [LAGS*17-1:0] rounded_i;
  logic [LAGS*17-1:0] rounded_q;

  rwc_code_line #(
    .LAGS (LAGS)
  ) u_code (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .w_valid         (w_valid),
    .w_chip          (w_chip),
    .snap_take       (snap_take),
    .take_offset     (take_offset),
    .window_nonzero  (window_nonzero),
    .window_negative (window_negative)
  );

  rwc_lag_array #(
    .LAGS (LAGS)
  ) u_lags (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .w_i             (w_i),
    .w_q             (w_q),
    .take_sample     (take_sample),
    .segment_start   (segment_start),
    .segment_end     (segment_end),
    .window_nonzero  (window_nonzero),
    .window_negative (window_negative),
    .sums_final      (sums_final),
    .rounded_i       (rounded_i),
    .rounded_q       (rounded_q)
  );

  // SEGMENT DUMP
  logic         dump_we;
  logic [7:0]   dump_addr;
  logic [511:0] dump_wdata;
  logic         frame_done;
  logic         frame_done_half;

  rwc_dump #(
    .LAGS (LAGS)
  ) u_dump (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_enable     (scan_en),
    .sums_final      (sums_final),
    .rounded_i       (rounded_i),
    .rounded_q       (rounded_q),
    .dump_half       (dump_half),
    .dump_segment    (dump_segment),
    .dump_frame_end  (dump_frame_end),
    .dump_we         (dump_we),
    .dump_addr       (dump_addr),
    .dump_wdata      (dump_wdata),
    .frame_done      (frame_done),
    .frame_done_half (frame_done_half)
  );

  // PASS SEQUENCER
  logic [8:0]  queue_free;
  logic        queue_reserve;
  logic        read_valid;
  logic [31:0] read_addr;
  logic [9:0]  read_phase;
  logic [7:0]  slot_select;
  logic [1:0]  cross_rotate;
  logic        lane_busy;
  logic        acc_valid;
  logic        acc_first;
  logic        group_done;

  rwc_pass_seq #(
    .LAGS (LAGS)
  ) u_pass (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .frame_done      (frame_done),
    .frame_done_half (frame_done_half),
    .dump_we         (dump_we),
    .half_busy       (half_busy),
    .pass_busy       (pass_busy),
    .snap_rate       (snap_rate),
    .snap_step       (snap_step),
    .queue_free      (queue_free),
    .queue_reserve   (queue_reserve),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_phase      (read_phase),
    .slot_select     (slot_select),
    .cross_rotate    (cross_rotate),
    .lane_busy       (lane_busy),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .group_done      (group_done)
  );

  // BANKS AND GATHER
  logic [127:0] slot_data;
  logic [127:0] lane_data;

  rwc_bank_channel u_banks (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .dump_we     (dump_we),
    .dump_addr   (dump_addr),
    .dump_wdata  (dump_wdata),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .slot_select (slot_select),
    .slot_data   (slot_data)
  );

  rwc_crossbar u_xbar (
    .clk          (clk),
    .cross_rotate (cross_rotate),
    .slot_data    (slot_data),
    .lane_data    (lane_data)
  );

  // LANES
  logic signed [11:0] twiddle_c;
  logic signed [12:0] twiddle_dc;
  logic signed [12:0] twiddle_cd;
  logic [127:0]       group_data;

  rwc_twiddle u_twiddle (
    .clk        (clk),
    .phase      (read_phase),
    .twiddle_c  (twiddle_c),
    .twiddle_dc (twiddle_dc),
    .twiddle_cd (twiddle_cd)
  );

  for (genvar j = 0; j < 4; j++) begin : g_lane
    rwc_lane u_lane (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .test_enable (scan_en),
      .lane_busy   (lane_busy),
      .sample      (lane_data[32*j +: 32]),
      .twiddle_c   (twiddle_c),
      .twiddle_dc  (twiddle_dc),
      .twiddle_cd  (twiddle_cd),
      .acc_valid   (acc_valid),
      .acc_first   (acc_first),
      .group_done  (group_done),
      .result      (group_data[32*j +: 32])
    );
  end

  // RESULT QUEUE AND NORTH PORT
  rwc_result_queue #(
    .LAGS (LAGS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .queue_reserve (queue_reserve),
    .queue_free    (queue_free),
    .group_done    (group_done),
    .group_data    (group_data),
    .north_valid   (north_valid),
    .north_ready   (north_ready),
    .north_i       (north_i),
    .north_q       (north_q),
    .north_index   (north_index)
  );

endmodule
