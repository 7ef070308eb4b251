// Hypothesis pass sequencer and the control pipeline of the gather and lanes.
module rwc_pass_seq #(
  parameter int LAGS = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_done,
  input  logic         frame_done_half,
  input  logic         dump_we,
  output logic [1:0]   half_busy,
  output logic         pass_busy,

  input  logic [255:0] snap_rate,
  input  logic [511:0] snap_step,

  input  logic [8:0]   queue_free,
  output logic         queue_reserve,

  output logic         read_valid,
  output logic [31:0]  read_addr,       // {bank3, bank2, bank1, bank0}
  output logic [9:0]   read_phase,
  output logic [7:0]   slot_select,
  output logic [1:0]   cross_rotate,

  output logic         lane_busy,
  output logic         acc_valid,
  output logic         acc_first,
  output logic         group_done
);

  localparam int BINS = LAGS - 16;
  localparam int GROUPS = BINS / 4;

  // PASS QUEUE
  logic active;
  logic active_half;
  logic pending;
  logic pending_half;
  logic pass_start;

  assign pass_start = pending && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
    end else if (frame_done) begin
      pending <= 1'b1;
      pending_half <= frame_done_half;
    end else if (pass_start) begin
      pending <= 1'b0;
    end
  end

  // ISSUE LOOP
  logic [3:0] hyp;
  logic [3:0] group;
  logic [4:0] segment;
  logic       segment_end;
  logic       group_end;
  logic       pass_end;
  logic       issue;

  assign segment_end = segment == 5'd31;
  assign group_end = group == 4'(GROUPS - 1);
  assign pass_end = segment_end && group_end && hyp == 4'd15;

  // A group's first read waits for a free queue entry, and nothing issues while a dump
  // writes because every stage up to the bank port holds for it.
  assign issue = active && !dump_we && (segment != 5'd0 || queue_free != 9'd0);
  assign queue_reserve = issue && segment == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_half <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
      active_half <= pending_half;
    end else if (issue && pass_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp <= 4'd0;
      group <= 4'd0;
      segment <= 5'd0;
    end else if (issue) begin
      segment <= segment + 5'd1;
      if (segment_end) begin
        group <= group_end ? 4'd0 : group + 4'd1;
        if (group_end) begin
          hyp <= hyp + 4'd1;
        end
      end
    end
  end

  // HYPOTHESIS SETTINGS
  // The rate and step lag the hypothesis counter by one cycle. That is early enough
  // because the first read of a hypothesis needs neither of them.
  logic signed [7:0] hyp_rate;
  logic [15:0]       hyp_step;
  logic [4:0]        hyp_index;

  assign hyp_index = {active_half, hyp};

  always_ff @(posedge clk) begin
    hyp_rate <= snap_rate[8 * hyp_index +: 8];
    hyp_step <= snap_step[16 * hyp_index +: 16];
  end

  // SHIFT AND PHASE ACCUMULATE
  logic               sum_valid;
  logic signed [12:0] rate_sum;         // rate * segment + 8
  logic [15:0]        phase_sum;
  logic [3:0]         sum_group;
  logic [4:0]         sum_segment;
  logic               sum_half;
  logic               sum_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (!dump_we) begin
      sum_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rate_sum <= segment == 5'd0 ? 13'sd8 : rate_sum + 13'(hyp_rate);
      phase_sum <= segment == 5'd0 ? 16'd0 : phase_sum + hyp_step;
      sum_group <= group;
      sum_segment <= segment;
      sum_half <= active_half;
      sum_end <= pass_end;
    end
  end

  // SHIFT CLAMP
  logic               shift_valid;
  logic signed [3:0]  shift;
  logic [9:0]         shift_phase;
  logic [3:0]         shift_group;
  logic [4:0]         shift_segment;
  logic               shift_half;
  logic               shift_end;
  logic signed [8:0]  shift_wide;

  assign shift_wide = rate_sum[12:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (!dump_we) begin
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!dump_we) begin
      if (shift_wide > 9'sd7) begin
        shift <= 4'sd7;
      end else if (shift_wide < -9'sd8) begin
        shift <= -4'sd8;
      end else begin
        shift <= shift_wide[3:0];
      end
      shift_phase <= phase_sum[15:6];
      shift_group <= sum_group;
      shift_segment <= sum_segment;
      shift_half <= sum_half;
      shift_end <= sum_end;
    end
  end

  // BANK ADDRESSES
  // Bank b reads lag L0 + ((b - L0) mod 4), the first lag at or above L0 that it holds.
  // That lag sits one slot further on when b < L0 mod 4.
  logic [5:0] base_lag;
  logic [3:0] bank_word_slot [4];       // {word, slot}

  assign base_lag = {shift_group, 2'b00} + 6'd8 + 6'(shift);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word_slot[b] = base_lag[5:2] + 4'(2'(b) < base_lag[1:0]);
    end
  end

  logic       read_half;
  logic [4:0] read_segment;
  logic       read_end;
  logic [7:0] read_slot;
  logic [1:0] read_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!dump_we) begin
      read_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!dump_we) begin
      for (int b = 0; b < 4; b++) begin
        read_addr[8 * b +: 8] <= {shift_half, shift_segment, bank_word_slot[b][3:2]};
        read_slot[2 * b +: 2] <= bank_word_slot[b][1:0];
      end
      read_rotate <= base_lag[1:0];
      read_phase <= shift_phase;
      read_half <= shift_half;
      read_segment <= shift_segment;
      read_end <= shift_end;
    end
  end

  // HALF BUSY
  logic accepted;

  assign accepted = read_valid && !dump_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (frame_done && frame_done_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end else if (accepted && read_end && read_half == 1'(h)) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  assign pass_busy = |half_busy;

  // READ PIPELINE CONTROL
  // Stage k is k cycles after a read is presented to the bank port registers. The slot
  // select works in stage 3, the crossbar in 4, the accumulate in 9 and the result
  // write in 10.
  logic [10:1]     stage_valid;
  logic [9:1]      stage_first;
  logic [9:1]      stage_last;
  logic [2:0][7:0] slot_pipe;
  logic [3:0][1:0] rotate_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      group_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[9:1], accepted};
      group_done <= stage_valid[9] && stage_last[9];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[8:1], read_segment == 5'd0};
    stage_last <= {stage_last[8:1], read_segment == 5'd31};
    slot_pipe <= {slot_pipe[1:0], read_slot};
    rotate_pipe <= {rotate_pipe[2:0], read_rotate};
  end

  assign slot_select = slot_pipe[2];
  assign cross_rotate = rotate_pipe[3];
  assign acc_valid = stage_valid[9];
  assign acc_first = stage_first[9];
  assign lane_busy = |stage_valid[10:5];

endmodule
