// Lag accumulator array in four columns with its sample fan-out pipeline.
module rwc_lag_array #(
  parameter int LAGS = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         w_i,
  input  logic [9:0]         w_q,
  input  logic               take_sample,
  input  logic               segment_start,
  input  logic               segment_end,
  input  logic [LAGS-1:0]    window_nonzero,
  input  logic [LAGS-1:0]    window_negative,
  output logic               sums_final,        // the sums hold a finished segment
  output logic [LAGS*17-1:0] rounded_i,         // lag order
  output logic [LAGS*17-1:0] rounded_q
);

  localparam int COLUMN_LAGS = LAGS / 4;

  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic [9:0] counted_i;
  logic [9:0] counted_q;
  logic       first_shared;
  logic [9:0] spread_i;
  logic [9:0] spread_q;
  logic [3:0] column_first;                      // one copy per column
  logic [3:0] end_stage;

  // SAMPLE FAN-OUT PIPELINE
  always_ff @(posedge clk) begin
    sample_i <= w_i;
    sample_q <= w_q;
    counted_i <= take_sample ? sample_i : 10'd0;
    counted_q <= take_sample ? sample_q : 10'd0;
    first_shared <= segment_start;
    spread_i <= counted_i;
    spread_q <= counted_q;
    column_first <= {4{first_shared}};
  end

  // SEGMENT END DELAY
  // Four stages, matching the sample path from the frame decision to the accumulators.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_stage <= 4'd0;
    end else begin
      end_stage <= {end_stage[2:0], segment_end};
    end
  end

  assign sums_final = end_stage[3];

  // COLUMNS
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [COLUMN_LAGS-1:0]    chip_nonzero;
    logic [COLUMN_LAGS-1:0]    chip_negative;
    logic [COLUMN_LAGS*17-1:0] column_rounded_i;
    logic [COLUMN_LAGS*17-1:0] column_rounded_q;

    for (genvar j = 0; j < COLUMN_LAGS; j++) begin : g_lag
      assign chip_nonzero[j] = window_nonzero[4*j + c];
      assign chip_negative[j] = window_negative[4*j + c];
      assign rounded_i[17*(4*j + c) +: 17] = column_rounded_i[17*j +: 17];
      assign rounded_q[17*(4*j + c) +: 17] = column_rounded_q[17*j +: 17];
    end

    rwc_lag_column #(
      .COLUMN_LAGS(COLUMN_LAGS)
    ) u_column (
      .clk           (clk),
      .sample_i      (spread_i),
      .sample_q      (spread_q),
      .first         (column_first[c]),
      .chip_nonzero  (chip_nonzero),
      .chip_negative (chip_negative),
      .rounded_i     (column_rounded_i),
      .rounded_q     (column_rounded_q)
    );
  end

endmodule
