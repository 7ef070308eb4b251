// Code chip history and the offset window shifter feeding the lag array.
module rwc_code_line #(
  parameter int LAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            w_valid,
  input  logic [1:0]      w_chip,
  input  logic            snap_take,
  input  logic [8:0]      take_offset,
  output logic [LAGS-1:0] window_nonzero,
  output logic [LAGS-1:0] window_negative
);

  // Chip n itself is entry 0, so offset 511 at lag LAGS-1 reaches entry LAGS+510.
  localparam int HISTORY = LAGS + 511;
  localparam int WIDTH1 = LAGS + 63;
  localparam int WIDTH2 = LAGS + 7;

  logic [HISTORY-1:0] history_nonzero;
  logic [HISTORY-1:0] history_negative;

  logic [7:0] select1;
  logic [5:0] offset_low;
  logic [WIDTH1-1:0] pick1_nonzero;
  logic [WIDTH1-1:0] pick1_negative;

  logic [WIDTH1-1:0] stage1_nonzero;
  logic [WIDTH1-1:0] stage1_negative;
  logic [7:0] select2;
  logic [2:0] offset_fine;
  logic [WIDTH2-1:0] pick2_nonzero;
  logic [WIDTH2-1:0] pick2_negative;

  logic [WIDTH2-1:0] stage2_nonzero;
  logic [WIDTH2-1:0] stage2_negative;
  logic [7:0] select3;
  logic [LAGS-1:0] pick3_nonzero;
  logic [LAGS-1:0] pick3_negative;

  function automatic logic [7:0] one_hot(input logic [2:0] value);
    one_hot = 8'd1 << value;
  endfunction

  // CODE HISTORY
  // The reserved code 2'b10 enters as a zero chip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_nonzero <= '0;
      history_negative <= '0;
    end else if (w_valid) begin
      history_nonzero <= {history_nonzero[HISTORY-2:0], w_chip[0]};
      history_negative <= {history_negative[HISTORY-2:0], w_chip[1] & w_chip[0]};
    end
  end

  // OFFSET LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_low <= 6'd0;
      select1 <= 8'd1;
    end else if (snap_take) begin
      offset_low <= take_offset[5:0];
      select1 <= one_hot(take_offset[8:6]);
    end
  end

  // STAGE 1, OFFSET BITS 8 TO 6
  always_comb begin
    pick1_nonzero = '0;
    pick1_negative = '0;
    for (int j = 0; j < WIDTH1; j++) begin
      for (int a = 0; a < 8; a++) begin
        pick1_nonzero[j] = pick1_nonzero[j] | (select1[a] & history_nonzero[64 * a + j]);
        pick1_negative[j] = pick1_negative[j] | (select1[a] & history_negative[64 * a + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_nonzero <= pick1_nonzero;
    stage1_negative <= pick1_negative;
    offset_fine <= offset_low[2:0];
    select2 <= one_hot(offset_low[5:3]);
  end

  // STAGE 2, OFFSET BITS 5 TO 3
  always_comb begin
    pick2_nonzero = '0;
    pick2_negative = '0;
    for (int j = 0; j < WIDTH2; j++) begin
      for (int a = 0; a < 8; a++) begin
        pick2_nonzero[j] = pick2_nonzero[j] | (select2[a] & stage1_nonzero[8 * a + j]);
        pick2_negative[j] = pick2_negative[j] | (select2[a] & stage1_negative[8 * a + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage2_nonzero <= pick2_nonzero;
    stage2_negative <= pick2_negative;
    select3 <= one_hot(offset_fine);
  end

  // STAGE 3, OFFSET BITS 2 TO 0
  always_comb begin
    pick3_nonzero = '0;
    pick3_negative = '0;
    for (int j = 0; j < LAGS; j++) begin
      for (int a = 0; a < 8; a++) begin
        pick3_nonzero[j] = pick3_nonzero[j] | (select3[a] & stage2_nonzero[a + j]);
        pick3_negative[j] = pick3_negative[j] | (select3[a] & stage2_negative[a + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_nonzero <= pick3_nonzero;
    window_negative <= pick3_negative;
  end

endmodule
