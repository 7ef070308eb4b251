// Result queue with its drain, skid register and north port.
module rwc_result_queue #(
  parameter int LAGS = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         queue_reserve,
  output logic [8:0]   queue_free,

  input  logic         group_done,
  input  logic [127:0] group_data,      // {lane3, lane2, lane1, lane0}, each {I, Q}

  output logic         north_valid,
  input  logic         north_ready,
  output logic [15:0]  north_i,
  output logic [15:0]  north_q,
  output logic [9:0]   north_index
);

  localparam int RESULTS = 16 * (LAGS - 16);

  // QUEUE PORT
  logic       queue_ce;
  logic       queue_we;
  logic [7:0] queue_addr;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic [1:0] words_claimed;            // fetched or in flight
  logic       drain_read;
  logic       word_done;

  // A group write takes the port and the drain read tries again next cycle.
  assign drain_read = !group_done && stored != 9'd0 && words_claimed != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_ce <= 1'b0;
      queue_we <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
    end else begin
      queue_ce <= group_done || drain_read;
      queue_we <= group_done;
      if (group_done) begin
        write_pointer <= write_pointer + 8'd1;
        stored <= stored + 9'd1;
      end else if (drain_read) begin
        read_pointer <= read_pointer + 8'd1;
        stored <= stored - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= group_done ? write_pointer : read_pointer;
  end

  // CREDIT
  // An entry is reserved when its group issues and released when the drain reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free <= 9'd256;
    end else if (queue_reserve && !drain_read) begin
      queue_free <= queue_free - 9'd1;
    end else if (drain_read && !queue_reserve) begin
      queue_free <= queue_free + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_claimed <= 2'd0;
    end else if (drain_read && !word_done) begin
      words_claimed <= words_claimed + 2'd1;
    end else if (word_done && !drain_read) begin
      words_claimed <= words_claimed - 2'd1;
    end
  end

  // QUEUE MACROS
  // The lane result registers drive the data pins directly. They load with the port
  // registers and hold for at least 31 cycles, well past the write.
  logic [63:0] queue0_rdata;
  logic [63:0] queue1_rdata;

  rwc_sram_256x64 queue0 (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (group_data[63:0]),
    .rdata (queue0_rdata)
  );

  rwc_sram_256x64 queue1 (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (group_data[127:64]),
    .rdata (queue1_rdata)
  );

  // FETCHED WORDS
  logic         fetch_arrive;
  logic [127:0] word [2];
  logic [1:0]   word_full;
  logic         land_slot;
  logic         drain_slot;
  logic [1:0]   part;
  logic         push;
  logic         skid_valid;

  assign push = word_full[drain_slot] && !skid_valid;
  assign word_done = push && part == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_arrive <= 1'b0;
      word_full <= 2'b00;
      land_slot <= 1'b0;
      drain_slot <= 1'b0;
      part <= 2'd0;
    end else begin
      fetch_arrive <= queue_ce && !queue_we;
      for (int w = 0; w < 2; w++) begin
        if (fetch_arrive && land_slot == 1'(w)) begin
          word_full[w] <= 1'b1;
        end else if (word_done && drain_slot == 1'(w)) begin
          word_full[w] <= 1'b0;
        end
      end
      if (fetch_arrive) begin
        land_slot <= !land_slot;
      end
      if (push) begin
        part <= part + 2'd1;
      end
      if (word_done) begin
        drain_slot <= !drain_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_arrive) begin
      word[land_slot] <= {queue1_rdata, queue0_rdata};
    end
  end

  // NORTH PORT AND SKID REGISTER
  // north_ready only loads the north register and clears the skid register. A result moves on
  // whenever the skid register is empty, so the drain and the index count never wait on it.
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic [9:0]  push_index;
  logic        north_load;
  logic [15:0] skid_i;
  logic [15:0] skid_q;
  logic [9:0]  skid_index;

  assign result_i = word[drain_slot][32 * part + 16 +: 16];
  assign result_q = word[drain_slot][32 * part +: 16];
  assign north_load = north_ready || !north_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= 10'd0;
    end else if (push) begin
      push_index <= push_index == 10'(RESULTS - 1) ? 10'd0 : push_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_i <= result_i;
      skid_q <= result_q;
      skid_index <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      north_valid <= 1'b0;
      north_index <= 10'd0;
    end else begin
      skid_valid <= (skid_valid || push) && !north_load;
      if (north_load) begin
        north_valid <= skid_valid || push;
        north_index <= skid_valid ? skid_index : push_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (north_load) begin
      north_i <= skid_valid ? skid_i : result_i;
      north_q <= skid_valid ? skid_q : result_q;
    end
  end

endmodule
