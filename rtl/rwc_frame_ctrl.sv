// Frame and segment tracking of the west sample stream.
module rwc_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       w_valid,
  input  logic       w_seg,
  input  logic       w_frame,
  input  logic [1:0] half_busy,
  output logic       snap_take,
  output logic       snap_half,
  output logic       err_framing,
  output logic       err_overrun,
  output logic       in_frame,
  output logic       take_sample,     // sample counts in a stored frame
  output logic       segment_start,
  output logic       segment_end,
  output logic       dump_half,       // held from the last segment end
  output logic [4:0] dump_segment,
  output logic       dump_frame_end
);

  logic       store_half;
  logic [7:0] sample_index;
  logic [4:0] segment;

  logic frame_strobe;
  logic frame_sample;
  logic strobe_error;
  logic stored_frame;
  logic overrun;
  logic counted_sample;
  logic last_sample;

  // SAMPLE DECISION
  assign frame_strobe = w_valid & w_frame;
  assign frame_sample = w_valid & ~w_frame & in_frame;
  assign strobe_error = frame_sample & (w_seg != (sample_index == 8'd0));
  assign overrun = frame_strobe & half_busy[store_half];
  assign stored_frame = frame_strobe & ~half_busy[store_half];
  assign counted_sample = frame_sample & ~strobe_error;
  assign last_sample = counted_sample & (sample_index == 8'd255);

  // Gated with the reset so that no snapshot is taken in the first cycle of a reset.
  assign snap_take = stored_frame & rst_n;
  assign snap_half = store_half;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      store_half <= 1'b0;
      sample_index <= 8'd0;
      segment <= 5'd0;
    end else if (stored_frame) begin
      in_frame <= 1'b1;
      sample_index <= 8'd1;
      segment <= 5'd0;
    end else if (frame_strobe | strobe_error) begin
      in_frame <= 1'b0;
    end else if (counted_sample) begin
      sample_index <= sample_index + 8'd1;
      if (last_sample) begin
        segment <= segment + 5'd1;
      end
      if (last_sample & (segment == 5'd31)) begin
        in_frame <= 1'b0;
        store_half <= ~store_half;
      end
    end
  end

  // ACCUMULATE CONTROLS AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_sample <= 1'b0;
      segment_start <= 1'b0;
      segment_end <= 1'b0;
      err_framing <= 1'b0;
      err_overrun <= 1'b0;
    end else begin
      take_sample <= stored_frame | counted_sample;
      segment_start <= stored_frame | (counted_sample & (sample_index == 8'd0));
      segment_end <= last_sample;
      err_framing <= (frame_strobe & in_frame) | strobe_error;
      err_overrun <= overrun;
    end
  end

  // DUMP ADDRESS HOLD
  // Held until the next segment end, at least 256 cycles later, which covers the dump write sequence.
  always_ff @(posedge clk) begin
    if (last_sample) begin
      dump_half <= store_half;
      dump_segment <= segment;
      dump_frame_end <= segment == 5'd31;
    end
  end

endmodule
