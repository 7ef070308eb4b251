// Commit handshake, frame snapshots and error status on clk.
module rwc_config (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                aclk_rst_n,
  output logic                clk_reset_seen,
  output logic                aclk_reset_seen,

  input  logic [8:0]          reg_offset,
  input  logic [16*8-1:0]     reg_rate,
  input  logic [16*16-1:0]    reg_step,

  input  logic                req_toggle,
  output logic                ack_toggle,
  input  logic                clear_framing_toggle,
  input  logic                clear_overrun_toggle,

  input  logic                snap_take,
  input  logic                snap_half,
  output logic [8:0]          take_offset,
  output logic [2*16*8-1:0]   snap_rate,
  output logic [2*16*16-1:0]  snap_step,

  input  logic                err_framing,
  input  logic                err_overrun,
  output logic                status_framing,
  output logic                status_overrun,
  output logic [15:0]         drops_overrun,
  output logic [15:0]         drops_framing
);

  logic       any_reset;
  logic       clk_reset_prev;
  logic       req_before;      // req_toggle before the last clk edge
  logic       commit_armed;
  logic       last;            // snapshot written most recently
  logic [8:0] snap_offset [2];
  logic       framing_seen;
  logic       overrun_seen;
  logic       clear_framing;
  logic       clear_overrun;

  // RESET VIEWS
  // Both synchronised resets assert asynchronously. The commit and clear logic of both domains
  // sees each of them only through one register here, loaded at every clk edge, so that all
  // registers behind it take the same outcome at an edge. The aclk side resets on
  // aclk_reset_seen and stops performing accesses on clk_reset_seen.
  always_ff @(posedge clk) begin
    clk_reset_seen <= ~rst_n;
    clk_reset_prev <= clk_reset_seen;
    aclk_reset_seen <= ~aclk_rst_n;
    req_before <= req_toggle;
  end

  assign any_reset = clk_reset_seen | aclk_reset_seen;

  // COMMIT ACKNOWLEDGE
  // A commit armed when a reset starts is dropped: through an aclk reset the acknowledge follows
  // the request, which that reset returns to 0, and at the edge after a clk reset is first seen
  // it takes the request as it was before that first edge. A commit performed at that first edge
  // itself stays armed through the clk reset, since the aclk side performs no access after it.
  assign commit_armed = (req_toggle ^ ack_toggle) & ~any_reset;

  always_ff @(posedge clk) begin
    if (aclk_reset_seen) begin
      ack_toggle <= req_toggle;
    end else if (clk_reset_seen & ~clk_reset_prev) begin
      ack_toggle <= req_before;
    end else if (snap_take & commit_armed) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // SNAPSHOTS
  assign take_offset = commit_armed ? reg_offset : snap_offset[last];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 1'b0;
    end else if (snap_take) begin
      last <= snap_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_snap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snap_offset[half] <= '0;
        snap_rate[half*128 +: 128] <= '0;
        snap_step[half*256 +: 256] <= '0;
      end else if (snap_take & (snap_half == half)) begin
        if (commit_armed) begin
          snap_offset[half] <= reg_offset;
          snap_rate[half*128 +: 128] <= reg_rate;
          snap_step[half*256 +: 256] <= reg_step;
        end else begin
          snap_offset[half] <= snap_offset[last];
          snap_rate[half*128 +: 128] <= snap_rate[last*128 +: 128];
          snap_step[half*256 +: 256] <= snap_step[last*256 +: 256];
        end
      end
    end
  end

  // STATUS CLEAR TOGGLES
  always_ff @(posedge clk) begin
    framing_seen <= clear_framing_toggle;
    overrun_seen <= clear_overrun_toggle;
  end

  // The aclk reset returns both toggles to 0, which must not read as a clear, and a clear that
  // meets a reset of either domain is dropped.
  assign clear_framing = (clear_framing_toggle ^ framing_seen) & ~any_reset;
  assign clear_overrun = (clear_overrun_toggle ^ overrun_seen) & ~any_reset;

  // STICKY BITS
  // An error in the cycle of a clear wins, and its count restarts at 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_framing <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      status_framing <= err_framing | (status_framing & ~clear_framing);
      status_overrun <= err_overrun | (status_overrun & ~clear_overrun);
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_framing <= '0;
    end else if (clear_framing) begin
      drops_framing <= {15'd0, err_framing};
    end else if (err_framing & (drops_framing != 16'hFFFF)) begin
      drops_framing <= drops_framing + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_overrun <= '0;
    end else if (clear_overrun) begin
      drops_overrun <= {15'd0, err_overrun};
    end else if (err_overrun & (drops_overrun != 16'hFFFF)) begin
      drops_overrun <= drops_overrun + 16'd1;
    end
  end

endmodule
