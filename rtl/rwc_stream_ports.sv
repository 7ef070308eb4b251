// West and east port registers of the sample stream.
module rwc_stream_ports (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       west_valid,
  input  logic [9:0] west_i,
  input  logic [9:0] west_q,
  input  logic [1:0] west_chip,
  input  logic       west_seg,
  input  logic       west_frame,

  output logic       east_valid,
  output logic [9:0] east_i,
  output logic [9:0] east_q,
  output logic [1:0] east_chip,
  output logic       east_seg,
  output logic       east_frame,

  output logic       w_valid,
  output logic [9:0] w_i,
  output logic [9:0] w_q,
  output logic [1:0] w_chip,
  output logic       w_seg,
  output logic       w_frame
);

  // WEST PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_i <= west_i;
    w_q <= west_q;
    w_chip <= west_chip;
    w_seg <= west_seg;
    w_frame <= west_frame;
  end

  // EAST PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_i <= w_i;
    east_q <= w_q;
    east_chip <= w_chip;
    east_seg <= w_seg;
    east_frame <= w_frame;
  end

endmodule
