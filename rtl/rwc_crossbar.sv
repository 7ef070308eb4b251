// Lag-gather crossbar from the four banks to the four lanes.
module rwc_crossbar (
  input  logic         clk,
  input  logic [1:0]   cross_rotate,    // base lag mod 4
  input  logic [127:0] slot_data,       // {bank3, bank2, bank1, bank0}
  output logic [127:0] lane_data        // {lane3, lane2, lane1, lane0}
);

  logic [1:0] source_bank [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      source_bank[j] = cross_rotate + 2'(j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lane_data[32 * j +: 32] <= slot_data[32 * source_bank[j] +: 32];
    end
  end

endmodule
