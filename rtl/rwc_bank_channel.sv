// Partial-sum banks with their port, output and slot select registers.
module rwc_bank_channel (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dump_we,
  input  logic [7:0]   dump_addr,
  input  logic [511:0] dump_wdata,      // {bank3, bank2, bank1, bank0}

  input  logic         read_valid,
  input  logic [31:0]  read_addr,
  input  logic [7:0]   slot_select,

  output logic [127:0] slot_data        // {bank3, bank2, bank1, bank0}
);

  // BANK PORT REGISTERS
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 4'b0000;
      bank_we <= 4'b0000;
    end else begin
      bank_ce <= {4{dump_we || read_valid}};
      bank_we <= {4{dump_we}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= dump_we ? dump_addr : read_addr[8 * b +: 8];
      bank_wdata[b] <= dump_wdata[128 * b +: 128];
    end
  end

  // BANKS
  logic [127:0] bank_rdata [4];

  rwc_sram_256x128 bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rwc_sram_256x128 bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rwc_sram_256x128 bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rwc_sram_256x128 bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // OUTPUT AND SLOT SELECT
  logic [127:0] bank_q [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_q[b] <= bank_rdata[b];
      slot_data[32 * b +: 32] <= bank_q[b][32 * slot_select[2 * b +: 2] +: 32];
    end
  end

endmodule
