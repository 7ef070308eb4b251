// Rotation lane with its segment accumulator and result rounding.
module rwc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               lane_busy,

  input  logic [31:0]        sample,      // {I, Q}
  input  logic signed [11:0] twiddle_c,
  input  logic signed [12:0] twiddle_dc,
  input  logic signed [12:0] twiddle_cd,

  input  logic               acc_valid,
  input  logic               acc_first,
  input  logic               group_done,
  output logic [31:0]        result       // {I, Q}
);

  // CLOCK GATE
  logic lane_clk;

  rwc_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_busy || !rst_n),
    .test_enable (test_enable),
    .gclk        (lane_clk)
  );

  // PRE-ADD
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] pre_i;
  logic signed [15:0] pre_q;
  logic signed [16:0] pre_sum;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  always_ff @(posedge lane_clk) begin
    pre_i <= sample_i;
    pre_q <= sample_q;
    pre_sum <= sample_i + sample_q;
  end

  // CARRY-SAVE HELPERS
  // Products and sums are carried modulo 2^28, which holds every rotated value exactly.
  function automatic logic [55:0] add_3_2(
    input logic [27:0] x,
    input logic [27:0] y,
    input logic [27:0] z,
    input logic        carry_in
  );
    logic [26:0] majority;

    majority = (x[26:0] & y[26:0]) | (x[26:0] & z[26:0]) | (y[26:0] & z[26:0]);
    add_3_2 = {majority, carry_in, x ^ y ^ z};
  endfunction

  function automatic logic [55:0] booth_product(
    input logic signed [16:0] multiplicand,
    input logic signed [12:0] multiplier,
    input logic               bias
  );
    logic [14:0] code;
    logic [27:0] wide;
    logic [27:0] pick;
    logic [27:0] correction;
    logic [27:0] rows [8];
    logic [55:0] level1 [2];
    logic [55:0] level2 [2];
    logic [55:0] level3;
    logic        one;
    logic        two;
    logic        negative;

    code = {multiplier[12], multiplier, 1'b0};
    wide = 28'(multiplicand);
    correction = '0;
    correction[7] = bias;

    // radix-4 Booth rows
    for (int i = 0; i < 7; i++) begin
      one = code[2 * i + 1] ^ code[2 * i];
      two = (code[2 * i + 2] && !code[2 * i + 1] && !code[2 * i])
         || (!code[2 * i + 2] && code[2 * i + 1] && code[2 * i]);
      negative = code[2 * i + 2];
      if (one) begin
        pick = wide;
      end else if (two) begin
        pick = wide << 1;
      end else begin
        pick = '0;
      end
      rows[i] = (negative ? ~pick : pick) << (2 * i);
      correction[2 * i] = negative;
    end
    rows[7] = correction;

    // eight rows to two
    level1[0] = add_3_2(rows[0], rows[1], rows[2], 1'b0);
    level1[1] = add_3_2(rows[3], rows[4], rows[5], 1'b0);
    level2[0] = add_3_2(level1[0][27:0], level1[0][55:28], level1[1][27:0], 1'b0);
    level2[1] = add_3_2(level1[1][55:28], rows[6], rows[7], 1'b0);
    level3 = add_3_2(level2[0][27:0], level2[0][55:28], level2[1][27:0], 1'b0);
    booth_product = add_3_2(level3[27:0], level3[55:28], level2[1][55:28], 1'b0);
  endfunction

  // MULTIPLY
  // The rounding constant 128 rides in a free bit of the k1 correction row, so yr and yi
  // both receive it without another adder.
  logic [55:0] k1_saved;
  logic [55:0] k2_saved;
  logic [55:0] k3_saved;

  always_ff @(posedge lane_clk) begin
    k1_saved <= booth_product(pre_sum, 13'(twiddle_c), 1'b1);
    k2_saved <= booth_product(17'(pre_i), twiddle_dc, 1'b0);
    k3_saved <= booth_product(17'(pre_q), twiddle_cd, 1'b0);
  end

  // POST-ADD, CARRY-SAVE
  // yr = k1 - k3 takes k3 inverted, and the two +1 of the negation enter as carry-ins.
  logic [55:0] real_step;
  logic [55:0] imag_step;
  logic [55:0] real_saved;
  logic [55:0] imag_saved;

  assign real_step = add_3_2(k1_saved[27:0], k1_saved[55:28], ~k3_saved[27:0], 1'b1);
  assign imag_step = add_3_2(k1_saved[27:0], k1_saved[55:28], k2_saved[27:0], 1'b0);

  always_ff @(posedge lane_clk) begin
    real_saved <= add_3_2(real_step[27:0], real_step[55:28], ~k3_saved[55:28], 1'b1);
    imag_saved <= add_3_2(imag_step[27:0], imag_step[55:28], k2_saved[55:28], 1'b0);
  end

  // ROUND
  logic signed [19:0] rotated_i;
  logic signed [19:0] rotated_q;

  always_ff @(posedge lane_clk) begin
    rotated_i <= 20'((real_saved[55:28] + real_saved[27:0]) >> 8);
    rotated_q <= 20'((imag_saved[55:28] + imag_saved[27:0]) >> 8);
  end

  // ACCUMULATE
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic signed [24:0] acc_sum_i;
  logic signed [24:0] acc_sum_q;
  logic signed [23:0] acc_next_i;
  logic signed [23:0] acc_next_q;

  assign acc_sum_i = 25'(acc_i) + 25'(rotated_i);
  assign acc_sum_q = 25'(acc_q) + 25'(rotated_q);

  always_comb begin
    if (acc_first) begin
      acc_next_i = 24'(rotated_i);
    end else if (acc_sum_i[24] != acc_sum_i[23]) begin
      acc_next_i = acc_sum_i[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      acc_next_i = acc_sum_i[23:0];
    end
  end

  always_comb begin
    if (acc_first) begin
      acc_next_q = 24'(rotated_q);
    end else if (acc_sum_q[24] != acc_sum_q[23]) begin
      acc_next_q = acc_sum_q[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      acc_next_q = acc_sum_q[23:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (acc_valid) begin
      acc_i <= acc_next_i;
      acc_q <= acc_next_q;
    end
  end

  // RESULT
  logic signed [16:0] round_i;
  logic signed [16:0] round_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  assign round_i = 17'((25'(acc_i) + 25'sd128) >>> 8);
  assign round_q = 17'((25'(acc_q) + 25'sd128) >>> 8);

  always_comb begin
    if (round_i[16] != round_i[15]) begin
      result_i = round_i[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      result_i = round_i[15:0];
    end
  end

  always_comb begin
    if (round_q[16] != round_q[15]) begin
      result_q = round_q[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      result_q = round_q[15:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (group_done) begin
      result <= {result_i, result_q};
    end
  end

endmodule
