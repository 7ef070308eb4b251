// Reset synchroniser with asynchronous assert and synchronous release.
module rwc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;

  // SYNCHRONISER FLOPS
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // Scan shift drives the reset straight from the pin so that the tester controls it.
  assign rst_out_n = test_mode ? rst_in_n : second_n;

endmodule
