// One column of lag accumulators, holding every fourth lag.
module rwc_lag_column #(
  parameter int COLUMN_LAGS = 12
) (
  input  logic                      clk,
  input  logic [9:0]                sample_i,        // zero unless the sample counts
  input  logic [9:0]                sample_q,
  input  logic                      first,
  input  logic [COLUMN_LAGS-1:0]    chip_nonzero,    // one stage later than the sample
  input  logic [COLUMN_LAGS-1:0]    chip_negative,
  output logic [COLUMN_LAGS*17-1:0] rounded_i,
  output logic [COLUMN_LAGS*17-1:0] rounded_q
);

  logic signed [9:0] column_i;
  logic signed [9:0] column_q;
  logic [COLUMN_LAGS-1:0] first_i;
  logic [COLUMN_LAGS-1:0] first_q;

  // FAN-OUT REGISTERS
  // The first-sample flag is copied per lag and component, one copy per 19-bit adder.
  always_ff @(posedge clk) begin
    column_i <= sample_i;
    column_q <= sample_q;
    first_i <= {COLUMN_LAGS{first}};
    first_q <= {COLUMN_LAGS{first}};
  end

  // ACCUMULATE
  // A segment starts from 2 rather than 0, which carries the rounding offset of the dump.
  // A sample that does not count arrives as zero, so the sums hold without an enable.
  for (genvar k = 0; k < COLUMN_LAGS; k++) begin : g_lag
    logic [18:0] sum_i;
    logic [18:0] sum_q;
    logic [18:0] term_i;
    logic [18:0] term_q;
    logic [18:0] base_i;
    logic [18:0] base_q;

    assign term_i = {19{chip_nonzero[k]}} & ({19{chip_negative[k]}} ^ 19'(column_i));
    assign term_q = {19{chip_nonzero[k]}} & ({19{chip_negative[k]}} ^ 19'(column_q));
    assign base_i = first_i[k] ? 19'd2 : sum_i;
    assign base_q = first_q[k] ? 19'd2 : sum_q;

    always_ff @(posedge clk) begin
      sum_i <= base_i + term_i + 19'(chip_negative[k]);
      sum_q <= base_q + term_q + 19'(chip_negative[k]);
    end

    assign rounded_i[17*k +: 17] = sum_i[18:2];
    assign rounded_q[17*k +: 17] = sum_q[18:2];
  end

endmodule
