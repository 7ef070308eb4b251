// Segment dump register and its write sequence into the four banks.
module rwc_dump #(
  parameter int LAGS = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               sums_final,
  input  logic [LAGS*17-1:0] rounded_i,        // lag order
  input  logic [LAGS*17-1:0] rounded_q,
  input  logic               dump_half,
  input  logic [4:0]         dump_segment,
  input  logic               dump_frame_end,
  output logic               dump_we,
  output logic [7:0]         dump_addr,
  output logic [511:0]       dump_wdata,
  output logic               frame_done,
  output logic               frame_done_half
);

  localparam int WORDS = (LAGS + 15) / 16;

  logic        dump_clk;
  logic [LAGS-1:0][15:0] dump_i;
  logic [LAGS-1:0][15:0] dump_q;

  logic [WORDS-1:0] phase;                       // word presented at the next edge
  logic [WORDS-1:0] word_select [4];             // copy of phase per bank
  logic [1:0]       word_index;
  logic [511:0]     word_data;

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate = {value[16], {15{value[15]}}};
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // DUMP REGISTER
  rwc_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (sums_final | ~rst_n),
    .test_enable (test_enable),
    .gclk        (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    for (int l = 0; l < LAGS; l++) begin
      dump_i[l] <= saturate(rounded_i[17*l +: 17]);
      dump_q[l] <= saturate(rounded_q[17*l +: 17]);
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      for (int b = 0; b < 4; b++) begin
        word_select[b] <= '0;
      end
    end else begin
      phase <= {phase[WORDS-2:0], sums_final};
      for (int b = 0; b < 4; b++) begin
        word_select[b] <= {word_select[b][WORDS-2:0], sums_final};
      end
    end
  end

  always_comb begin
    word_index = 2'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (phase[w]) begin
        word_index = 2'(w);
      end
    end
  end

  // BANK WORDS
  // Bank b, word w, slot k holds lag 16w + 4k + b as {I, Q}. Slots past the last lag are written as zero.
  always_comb begin
    word_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int k = 0; k < 4; k++) begin
          if (16*w + 4*k + b < LAGS) begin
            word_data[128*b + 32*k +: 32] = word_data[128*b + 32*k +: 32]
                                          | ({32{word_select[b][w]}} & {dump_i[16*w + 4*k + b], dump_q[16*w + 4*k + b]});
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    dump_wdata <= word_data;
  end

  // BANK WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_we <= 1'b0;
      dump_addr <= 8'd0;
      frame_done <= 1'b0;
    end else begin
      dump_we <= |phase;
      if (|phase) begin
        dump_addr <= {dump_half, dump_segment, word_index};
      end
      frame_done <= dump_we & (dump_addr[1:0] == 2'(WORDS - 1)) & dump_frame_end;
    end
  end

  assign frame_done_half = dump_addr[7];

endmodule
