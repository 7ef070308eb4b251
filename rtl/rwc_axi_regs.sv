// AXI4-Lite slave and configuration register file on aclk.
module rwc_axi_regs #(
  parameter int LAGS = 48
) (
  input  logic             aclk,
  input  logic             aclk_rst_n,       // synchronised, asserts asynchronously
  input  logic             clk_rst_n,        // synchronised, asserts asynchronously
  input  logic             aclk_reset_seen,  // registered on clk from aclk_rst_n
  input  logic             clk_reset_seen,   // registered on clk from clk_rst_n
  input  logic             scan_en,

  // Byte address bits 1:0 and data bits 15:9 select nothing in the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axi_awaddr,
  input  logic [31:0]      axi_wdata,
  input  logic [7:0]       axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic [8:0]       reg_offset,
  output logic [16*8-1:0]  reg_rate,
  output logic [16*16-1:0] reg_step,

  output logic             req_toggle,
  input  logic             ack_toggle,
  output logic             clear_framing_toggle,
  output logic             clear_overrun_toggle,

  input  logic             status_framing,
  input  logic             status_overrun,
  input  logic [15:0]      drops_overrun,
  input  logic [15:0]      drops_framing,
  input  logic             pass_busy,
  input  logic             in_frame
);

  localparam int BINS = LAGS - 16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        rst_n;
  logic        clk_in_reset;     // clk reset as registered on aclk, for the ready outputs
  logic        blocked;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic        aw_full;
  logic [5:0]  aw_word;
  logic        w_full;
  logic [15:0] w_upper;          // data bits 31:16
  logic [8:0]  w_lower;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [5:0]  ar_word;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        commit_armed;
  logic        reg_clk;

  // RESET STATE
  // The aclk registers reset on the clk side's registered view of the aclk reset, so that they
  // and the clk side's commit and clear logic see that reset from the same edge. Accesses stop
  // on the clk side's registered view of the clk reset, which also decides the commits that the
  // clk reset drops.
  assign rst_n = ~aclk_reset_seen;
  assign blocked = aclk_reset_seen | clk_reset_seen;

  always_ff @(posedge aclk) begin
    clk_in_reset <= ~clk_rst_n;
  end

  // PORT OUTPUTS
  // Both valids are 0 from the fall of aresetn. The readies are 0 from the fall of aresetn and,
  // in a clk reset, from the first aclk edge after the fall of rst_n.
  assign axi_awready = aw_ready_q & ~clk_in_reset & aclk_rst_n;
  assign axi_wready = w_ready_q & ~clk_in_reset & aclk_rst_n;
  assign axi_arready = ar_ready_q & ~clk_in_reset & aclk_rst_n;
  assign axi_bvalid = b_valid_q & aclk_rst_n;
  assign axi_rvalid = r_valid_q & aclk_rst_n;

  // HOLDING REGISTERS
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign write_go = aw_full & w_full & ~b_valid_q & ~blocked;
  assign read_go = ar_full & ~r_valid_q & ~blocked;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= (aw_full & ~write_go) | aw_take;
      w_full <= (w_full & ~write_go) | w_take;
      ar_full <= (ar_full & ~read_go) | ar_take;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[7:2];
    end
    if (w_take) begin
      w_upper <= axi_wdata[31:16];
      w_lower <= axi_wdata[8:0];
      w_strb <= axi_wstrb;
    end
    if (ar_take) begin
      ar_word <= axi_araddr[7:2];
    end
  end

  // Each ready register follows its holder's next state.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= ~((aw_full & ~write_go) | aw_take);
      w_ready_q <= ~((w_full & ~write_go) | w_take);
      ar_ready_q <= ~((ar_full & ~read_go) | ar_take);
    end
  end

  // ADDRESS DECODE
  logic       wr_control;
  logic       wr_status;
  logic       wr_offset;
  logic       wr_hyp;
  logic       wr_mapped;
  logic [3:0] wr_index;

  assign wr_control = aw_word == 6'h00;
  assign wr_status = aw_word == 6'h01;
  assign wr_offset = aw_word == 6'h03;
  assign wr_hyp = aw_word[5:4] == 2'b01;
  assign wr_mapped = (aw_word <= 6'h04) | wr_hyp;
  assign wr_index = aw_word[3:0];

  logic       rd_hyp;
  logic       rd_mapped;
  logic [3:0] rd_index;

  assign rd_hyp = ar_word[5:4] == 2'b01;
  assign rd_mapped = (ar_word <= 6'h04) | rd_hyp;
  assign rd_index = ar_word[3:0];

  // WRITE RESPONSE
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      b_valid_q <= 1'b1;
      axi_bresp <= wr_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      b_valid_q <= 1'b0;
    end
  end

  // COMMIT AND CLEAR TOGGLES
  assign commit_armed = req_toggle ^ ack_toggle;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      clear_framing_toggle <= 1'b0;
      clear_overrun_toggle <= 1'b0;
    end else if (write_go) begin
      if (wr_control & w_strb[0] & w_lower[0] & ~commit_armed) begin
        req_toggle <= ~req_toggle;
      end
      if (wr_status & w_strb[0] & w_lower[0]) begin
        clear_framing_toggle <= ~clear_framing_toggle;
      end
      if (wr_status & w_strb[0] & w_lower[1]) begin
        clear_overrun_toggle <= ~clear_overrun_toggle;
      end
    end
  end

  // REGISTER FILE
  // The gate is held open through reset because its registers reset synchronously.
  rwc_clock_gate u_reg_gate (
    .clk         (aclk),
    .enable      (~rst_n | (write_go & (wr_offset | wr_hyp))),
    .test_enable (scan_en),
    .gclk        (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_offset <= '0;
    end else if (write_go & wr_offset) begin
      if (w_strb[0]) begin
        reg_offset[7:0] <= w_lower[7:0];
      end
      if (w_strb[1]) begin
        reg_offset[8] <= w_lower[8];
      end
    end
  end

  for (genvar h = 0; h < 16; h++) begin : g_hyp
    logic hyp_write;

    assign hyp_write = write_go & wr_hyp & (wr_index == h);

    always_ff @(posedge reg_clk) begin
      if (!rst_n) begin
        reg_rate[h*8 +: 8] <= '0;
        reg_step[h*16 +: 16] <= '0;
      end else if (hyp_write) begin
        if (w_strb[0]) begin
          reg_rate[h*8 +: 8] <= w_lower[7:0];
        end
        if (w_strb[2]) begin
          reg_step[h*16 +: 8] <= w_upper[7:0];
        end
        if (w_strb[3]) begin
          reg_step[h*16+8 +: 8] <= w_upper[15:8];
        end
      end
    end
  end

  // READ MUX
  logic [31:0] read_word;
  logic [7:0]  hyp_rate;
  logic [15:0] hyp_step;

  assign hyp_rate = reg_rate[rd_index*8 +: 8];
  assign hyp_step = reg_step[rd_index*16 +: 16];

  always_comb begin
    read_word = '0;
    if (rd_hyp) begin
      read_word = {hyp_step, 8'h00, hyp_rate};
    end else begin
      case (ar_word)
        6'h00: read_word = {31'd0, commit_armed};
        6'h01: read_word = {28'd0, in_frame, pass_busy, status_overrun, status_framing};
        6'h02: read_word = {drops_framing, drops_overrun};
        6'h03: read_word = {23'd0, reg_offset};
        6'h04: read_word = {16'd0, 8'(BINS), 8'(LAGS)};
        default: read_word = '0;
      endcase
    end
  end

  // READ RESPONSE
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (read_go) begin
      r_valid_q <= 1'b1;
      axi_rresp <= rd_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_go) begin
      axi_rdata <= read_word;
    end
  end

endmodule
