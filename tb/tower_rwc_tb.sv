// The 48-bin grade's design file sets RWC_TOP to tower_rwc_l64.
`ifndef RWC_TOP
`define RWC_TOP tower_rwc
`endif

module tower_rwc_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MAX_OPS = 1024;
  localparam int MAX_RESULTS = 16384;
  localparam int MAX_RULES = 64;
  localparam int CONFIG_WORDS = 16;
  localparam int MAX_ERRORS = 20;
  localparam int QUIET_CYCLES = 64;
  localparam int READ_DEPTH = 4;

  // DUT PORTS
  // The clocks start at 0 by declaration and not in an initial block, so that a simulator that
  // starts them at 1 or X shows no falling edge at time 0 that would be counted as a clk edge.
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n;
  logic        aresetn;
  logic        west_valid;
  logic [9:0]  west_i;
  logic [9:0]  west_q;
  logic [1:0]  west_chip;
  logic        west_seg;
  logic        west_frame;
  logic        east_valid;
  logic [9:0]  east_i;
  logic [9:0]  east_q;
  logic [1:0]  east_chip;
  logic        east_seg;
  logic        east_frame;
  logic        north_valid;
  logic        north_ready;
  logic [15:0] north_i;
  logic [15:0] north_q;
  logic [9:0]  north_index;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  `RWC_TOP dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .west_valid  (west_valid),
    .west_i      (west_i),
    .west_q      (west_q),
    .west_chip   (west_chip),
    .west_seg    (west_seg),
    .west_frame  (west_frame),
    .east_valid  (east_valid),
    .east_i      (east_i),
    .east_q      (east_q),
    .east_chip   (east_chip),
    .east_seg    (east_seg),
    .east_frame  (east_frame),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .north_i     (north_i),
    .north_q     (north_q),
    .north_index (north_index),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [31:0]  config_mem [0:CONFIG_WORDS-1];
  logic [63:0]  stream_mem [0:MAX_RECORDS-1];
  logic [159:0] axi_mem    [0:MAX_OPS-1];
  logic [63:0]  ready_mem  [0:MAX_RULES-1];
  logic [63:0]  reset_mem  [0:MAX_RULES-1];
  logic [43:0]  result_mem [0:MAX_RESULTS-1];

  string test_name;
  string folder;
  real   period_ns;

  int lags;
  int record_count;
  int op_count;
  int result_count;
  int rule_count;
  int reset_count;
  int end_cycle;
  int watchdog_cycle;
  int digest_cycles;
  logic [31:0] expected_digest;
  logic figure_wanted;

  int errors;
  int edge_count;

  // STREAM GENERATOR
  logic [31:0] stream_lfsr;
  int record_index;
  int record_left;
  logic [63:0] record;
  int frame_k;
  int gaps_left;
  logic [31:0] digest;

  // RESET SCHEDULE AND CLK RESET SYNCHRONISER MODEL
  int reset_index;
  logic sync_first;
  logic sync_second;
  logic [3:0] clk_reset_before;   // synchronised rst_n just before the last four edges

  // NORTH READY RULES
  logic [31:0] ready_lfsr;
  int rule_index;
  logic [1:0] ready_mode;
  int transfers;

  // RESULT CHECKER
  int result_index;
  logic held_valid;
  logic [41:0] held_data;
  int frame_start_count;
  int frame_start_first;
  int frame_start_last;

  // AXI ENGINES
  int write_ops [0:MAX_OPS-1];
  int read_ops [0:MAX_OPS-1];
  int write_op_count;
  int read_op_count;

  typedef struct {
    int position;
    logic busy;
    logic [159:0] op;
    logic addr_done;
    logic data_done;
    logic response_seen;
    int delay_left;
    logic [33:0] response;
  } engine_t;

  engine_t write_engine;

  logic [159:0] read_queue [0:READ_DEPTH-1];
  int read_position;
  int read_queued;                      // reads started and not yet answered, oldest first
  int read_addressed;                   // of those, reads whose address has handshaken
  logic read_waiting;                   // arvalid driven and not yet taken
  logic read_seen;
  int read_delay_left;
  logic [33:0] read_response;

  int aclk_edge;
  int reset_steps;
  int release_edge;
  logic last_bvalid;
  logic last_rvalid;

  logic [24:0] driven [0:3];
  int quiet_left;
  logic finishing;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", edge_count, message);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // LOADING
  function automatic bit terminated64(input logic [63:0] word);
    return word === 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic load_vectors();
    for (int n = 0; n < CONFIG_WORDS; n++) config_mem[n] = '0;
    for (int n = 0; n < MAX_RECORDS; n++) stream_mem[n] = '0;
    for (int n = 0; n < MAX_OPS; n++) axi_mem[n] = '0;
    for (int n = 0; n < MAX_RULES; n++) ready_mem[n] = '0;
    for (int n = 0; n < MAX_RULES; n++) reset_mem[n] = '0;
    for (int n = 0; n < MAX_RESULTS; n++) result_mem[n] = '0;

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "config.hex"}, config_mem);
    if (config_mem[0] !== 32'h5257_4331) begin
      $display("ERROR: no vectors in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    lags = int'(config_mem[1]);
    record_count = int'(config_mem[2]);
    op_count = int'(config_mem[3]);
    result_count = int'(config_mem[4]);
    rule_count = int'(config_mem[5]);
    reset_count = int'(config_mem[6]);
    end_cycle = int'(config_mem[7]);
    watchdog_cycle = int'(config_mem[8]);
    stream_lfsr = config_mem[9];
    ready_lfsr = config_mem[10];
    expected_digest = config_mem[11];
    digest_cycles = int'(config_mem[12]);
    figure_wanted = config_mem[13][0];
    if (record_count >= MAX_RECORDS || op_count >= MAX_OPS || result_count >= MAX_RESULTS ||
        rule_count >= MAX_RULES || reset_count >= MAX_RULES) begin
      $display("ERROR: vectors in %s exceed the testbench tables", folder);
      $display("BENCH FAIL");
      $finish;
    end

    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "axi.hex"}, axi_mem);
    $readmemh({folder, "ready.hex"}, ready_mem);
    $readmemh({folder, "reset.hex"}, reset_mem);
    $readmemh({folder, "results.hex"}, result_mem);
    if (!terminated64(stream_mem[record_count]) || axi_mem[op_count] !== {160{1'b1}} ||
        !terminated64(ready_mem[rule_count]) || !terminated64(reset_mem[reset_count]) ||
        result_mem[result_count] !== {44{1'b1}}) begin
      $display("ERROR: vector files in %s do not match config.hex", folder);
      $display("BENCH FAIL");
      $finish;
    end

    write_op_count = 0;
    read_op_count = 0;
    for (int n = 0; n < op_count; n++) begin
      if (axi_mem[n][110]) begin
        read_ops[read_op_count] = n;
        read_op_count++;
      end else begin
        write_ops[write_op_count] = n;
        write_op_count++;
      end
    end
  endtask

  // CLOCKS
  // aclk toggles on every rising clk edge, so its rising edges are the even clk edges.
  // The half period comes from a plusarg, which Verilator cannot prove non-zero.
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  // STREAM GENERATOR
  task automatic next_stream_cycle(output logic [24:0] word);
    logic valid;
    logic [9:0] x_i;
    logic [9:0] x_q;
    logic [1:0] code;
    logic seg;
    logic strobe;

    stream_lfsr = xorshift(stream_lfsr);
    valid = 1'b0;
    x_i = stream_lfsr[9:0];
    x_q = stream_lfsr[19:10];
    code = stream_lfsr[21:20];
    seg = stream_lfsr[22];
    strobe = stream_lfsr[23];

    if (gaps_left > 0) begin
      gaps_left--;
    end else begin
      while (record_left == 0 && record_index < record_count) begin
        record = stream_mem[record_index];
        record_index++;
        record_left = int'(record[15:0]);
        frame_k = int'(record[32:20]);
      end
      if (record_left > 0) begin
        record_left--;
        if (record[16]) begin
          valid = 1'b1;
          if (record[17]) begin
            seg = record[18];
            strobe = record[19];
          end else begin
            seg = (frame_k % 256) == 0;
            strobe = frame_k == 0;
          end
          if (record[35]) begin
            x_i = record[46:37];
            x_q = record[56:47];
          end
          if (record[36]) code = record[58:57];
          frame_k++;
          gaps_left = int'({30'b0, stream_lfsr[25:24] & record[34:33]});
        end
      end
    end
    word = {valid, x_i, x_q, code, seg, strobe};
  endtask

  function automatic int op_issue(input logic [159:0] op);
    return int'(op[159:128]);
  endfunction

  function automatic int op_skew(input logic [159:0] op);
    return int'($signed(op[119:116]));
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // WRITE ENGINE
  // Called after aclk edge a with the outputs of that edge; sets the inputs for edge a + 1.
  task automatic step_write_engine();
    logic [159:0] op;
    logic bready;
    int skew;
    int start;

    // A holder stays full from its handshake until the write is performed.
    if (write_engine.busy && !write_engine.response_seen && axi_bvalid !== 1'b1) begin
      if (write_engine.addr_done && axi_awready === 1'b1) fail("awready high with the write address holder full");
      if (write_engine.data_done && axi_wready === 1'b1) fail("wready high with the write data holder full");
    end

    bready = 1'b0;
    if (write_engine.busy) begin
      op = write_engine.op;
      if (axi_bvalid === 1'b1 && !write_engine.response_seen) begin
        if (!write_engine.addr_done || !write_engine.data_done) fail("bvalid before both write channels handshook");
        write_engine.response_seen = 1'b1;
        write_engine.response = {axi_bresp, 32'h0};
        if (op[111] && aclk_edge != op_issue(op) + magnitude(op_skew(op)) + 1)
          fail($sformatf("write 0x%02h performed at aclk edge %0d, expected %0d", op[103:96], aclk_edge,
                         op_issue(op) + magnitude(op_skew(op)) + 1));
      end else if (write_engine.response_seen) begin
        if (axi_bvalid !== 1'b1) fail("bvalid dropped before bready");
        else if (axi_bresp !== write_engine.response[33:32]) fail("bresp changed while bvalid held");
      end
      if (write_engine.response_seen) begin
        if (write_engine.delay_left > 0) begin
          write_engine.delay_left--;
        end else begin
          bready = 1'b1;
          if (axi_bresp !== op[109:108])
            fail($sformatf("write 0x%02h bresp %0d, expected %0d", op[103:96], axi_bresp, op[109:108]));
          write_engine.busy = 1'b0;
        end
      end
    end else if (axi_bvalid === 1'b1 && !last_bvalid && aclk_edge >= 3) begin
      fail("bvalid without a write");
    end
    axi_bready = bready;

    if (!write_engine.busy && write_engine.position < write_op_count) begin
      op = axi_mem[write_ops[write_engine.position]];
      if (aclk_edge + 1 >= op_issue(op)) begin
        if (op[111] && aclk_edge + 1 > op_issue(op))
          fail($sformatf("write 0x%02h slipped from aclk edge %0d", op[103:96], op_issue(op)));
        write_engine.busy = 1'b1;
        write_engine.op = op;
        write_engine.addr_done = 1'b0;
        write_engine.data_done = 1'b0;
        write_engine.response_seen = 1'b0;
        write_engine.delay_left = int'(op[123:120]);
        write_engine.position++;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (write_engine.busy) begin
      op = write_engine.op;
      skew = op_skew(op);
      start = op_issue(op);
      axi_awaddr = op[103:96];
      axi_wdata = op[31:0];
      axi_wstrb = op[107:104];
      if (!write_engine.addr_done && aclk_edge + 1 >= start + (skew < 0 ? -skew : 0)) begin
        axi_awvalid = 1'b1;
        if (axi_awready === 1'b1) write_engine.addr_done = 1'b1;
      end
      if (!write_engine.data_done && aclk_edge + 1 >= start + (skew > 0 ? skew : 0)) begin
        axi_wvalid = 1'b1;
        if (axi_wready === 1'b1) write_engine.data_done = 1'b1;
      end
    end
  endtask

  // READ ENGINE
  // A read marked as queued starts while earlier reads still wait for their response, so
  // its address waits in the slave's holder behind a raised rvalid.
  function automatic int read_holder_count();
    logic performing;
    performing = read_queued > 0 && !read_seen && axi_rvalid === 1'b1;
    return read_addressed - ((read_seen || performing) ? 1 : 0);
  endfunction

  task automatic step_read_engine();
    logic [159:0] op;
    logic rready;

    if (read_holder_count() > 0 && axi_arready === 1'b1) fail("arready high with the read address holder full");

    rready = 1'b0;
    if (read_queued > 0) begin
      op = read_queue[0];
      if (axi_rvalid === 1'b1 && !read_seen) begin
        if (read_addressed == 0) fail("rvalid before the read address handshook");
        read_seen = 1'b1;
        read_response = {axi_rresp, axi_rdata};
        read_delay_left = int'(op[123:120]);
        if (op[111] && aclk_edge != op_issue(op) + 1)
          fail($sformatf("read 0x%02h performed at aclk edge %0d, expected %0d", op[103:96], aclk_edge, op_issue(op) + 1));
      end else if (read_seen) begin
        if (axi_rvalid !== 1'b1) fail("rvalid dropped before rready");
        else if ({axi_rresp, axi_rdata} !== read_response) fail("read response changed while rvalid held");
      end
      if (read_seen) begin
        if (read_delay_left > 0) begin
          read_delay_left--;
        end else begin
          rready = 1'b1;
          if (axi_rresp !== op[109:108])
            fail($sformatf("read 0x%02h rresp %0d, expected %0d", op[103:96], axi_rresp, op[109:108]));
          if (((axi_rdata ^ op[63:32]) & op[95:64]) !== 32'h0)
            fail($sformatf("read 0x%02h issued at aclk edge %0d gave %08h, expected %08h", op[103:96], op_issue(op),
                           axi_rdata, op[63:32]));
          for (int n = 1; n < READ_DEPTH; n++) read_queue[n-1] = read_queue[n];
          read_queued--;
          read_addressed--;
          read_seen = 1'b0;
        end
      end
    end else if (axi_rvalid === 1'b1 && !last_rvalid && aclk_edge >= 3) begin
      fail("rvalid without a read");
    end
    axi_rready = rready;

    if (read_queued < READ_DEPTH && read_position < read_op_count) begin
      op = axi_mem[read_ops[read_position]];
      if (aclk_edge + 1 >= op_issue(op) && (read_queued == 0 || op[113])) begin
        if (op[111] && aclk_edge + 1 > op_issue(op))
          fail($sformatf("read 0x%02h slipped from aclk edge %0d", op[103:96], op_issue(op)));
        read_queue[read_queued] = op;
        read_queued++;
        read_position++;
      end
    end

    axi_arvalid = 1'b0;
    read_waiting = 1'b0;
    if (read_addressed < read_queued) begin
      axi_araddr = read_queue[read_addressed][103:96];
      axi_arvalid = 1'b1;
      if (axi_arready === 1'b1) read_addressed++;
      else read_waiting = 1'b1;
    end
  endtask

  // An aclk reset ends the transfers in flight. Only operations marked as cut may be in flight then.
  task automatic abort_on_aclk_reset();
    if (write_engine.busy) begin
      if (!write_engine.op[112]) fail($sformatf("write 0x%02h in flight at aresetn", write_engine.op[103:96]));
      write_engine.busy = 1'b0;
    end
    for (int n = 0; n < read_queued; n++)
      if (!read_queue[n][112]) fail($sformatf("read 0x%02h in flight at aresetn", read_queue[n][103:96]));
    read_queued = 0;
    read_addressed = 0;
    read_seen = 1'b0;
    read_waiting = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic step_axi();
    // no handshake and no new response while either domain is in reset
    if (!rst_n || !aresetn) begin
      reset_steps++;
      release_edge = -1;
    end else begin
      if (reset_steps > 0) release_edge = aclk_edge;
      reset_steps = 0;
    end

    // ready rises by the fourth aclk edge after the later release
    if (release_edge >= 0 && aclk_edge >= release_edge + 4) begin
      if (axi_awvalid && !write_engine.addr_done && axi_awready !== 1'b1 ||
          axi_wvalid && !write_engine.data_done && axi_wready !== 1'b1 ||
          read_waiting && read_holder_count() == 0 && axi_arready !== 1'b1)
        fail("AXI ready still low four aclk edges after a reset");
      release_edge = -1;
    end
    if (reset_steps >= 3) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("AXI ready high while a domain is in reset");
      if (axi_bvalid === 1'b1 && !last_bvalid) fail("write performed while a domain is in reset");
      if (axi_rvalid === 1'b1 && !last_rvalid) fail("read performed while a domain is in reset");
      if (!aresetn && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) fail("response held through aresetn");
    end

    if (!aresetn) begin
      abort_on_aclk_reset();
    end else begin
      step_write_engine();
      step_read_engine();
    end
    last_bvalid = axi_bvalid === 1'b1;
    last_rvalid = axi_rvalid === 1'b1;
  endtask

  // NORTH
  task automatic check_north();
    logic [41:0] data;
    data = {north_index, north_i, north_q};
    if (clk_reset_before[0] == 1'b0 && north_valid !== 1'b0) fail("north_valid high in reset");
    if (clk_reset_before[0] == 1'b0 && north_index !== 10'd0) fail($sformatf("north_index %0d in reset", north_index));
    if (held_valid && clk_reset_before[0]) begin
      if (north_valid !== 1'b1) fail("north_valid dropped before the transfer");
      else if (data !== held_data) fail("north data changed before the transfer");
    end
  endtask

  task automatic drive_north(input logic checking);
    logic ready;
    logic [41:0] data;
    logic [43:0] expected;

    while (rule_index < rule_count) begin
      if (ready_mem[rule_index][32] ? transfers >= int'(ready_mem[rule_index][31:0])
                                    : edge_count + 1 >= int'(ready_mem[rule_index][31:0])) begin
        ready_mode = ready_mem[rule_index][34:33];
        rule_index++;
      end else begin
        break;
      end
    end
    ready_lfsr = xorshift(ready_lfsr);
    ready = ready_mode == 2'd1 || (ready_mode == 2'd2 && ready_lfsr[1:0] != 2'd0) ||
            (ready_mode == 2'd3 && (edge_count + 1) % 2 == 1);
    north_ready = ready;

    held_valid = 1'b0;
    if (!checking || north_valid !== 1'b1) return;
    data = {north_index, north_i, north_q};
    if (!ready) begin
      held_valid = 1'b1;
      held_data = data;
      return;
    end
    transfers++;
    if (result_index >= result_count) begin
      fail($sformatf("extra result index %0d I %0d Q %0d", north_index, $signed(north_i), $signed(north_q)));
    end else begin
      expected = result_mem[result_index];
      if (data !== expected[41:0])
        fail($sformatf("result %0d: index %0d I %0d Q %0d, expected index %0d I %0d Q %0d", result_index,
                       north_index, $signed(north_i), $signed(north_q),
                       expected[41:32], $signed(expected[31:16]), $signed(expected[15:0])));
      // The last frame's pass sees no dump stalls, so frames are timed by their first result.
      if (expected[41:32] == 10'd0) begin
        if (frame_start_count == 0) frame_start_first = edge_count + 1;
        frame_start_last = edge_count + 1;
        frame_start_count++;
      end
    end
    result_index++;
  endtask

  // STREAM AND EAST
  task automatic check_east();
    logic [24:0] expected;
    logic [24:0] seen;
    // east after edge e carries what was driven for edge e-1, valid masked by the clk reset
    expected = driven[(edge_count - 1) % 4];
    expected[24] = expected[24] & clk_reset_before[1] & clk_reset_before[0];
    seen = {east_valid, east_i, east_q, east_chip, east_seg, east_frame};
    if (seen !== expected) fail($sformatf("east %07h, expected %07h", seen, expected));
  endtask

  task automatic drive_stream();
    logic [24:0] word;
    int next_edge;
    next_edge = edge_count + 1;
    while (reset_index < reset_count && int'(reset_mem[reset_index][31:0]) <= next_edge) begin
      rst_n = reset_mem[reset_index][32];
      aresetn = reset_mem[reset_index][33];
      reset_index++;
    end
    next_stream_cycle(word);
    if (next_edge < digest_cycles) digest = (digest ^ {7'b0, word}) * 32'h0100_0193;
    driven[next_edge % 4] = word;
    {west_valid, west_i, west_q, west_chip, west_seg, west_frame} = word;
  endtask

  // Two-flop synchroniser on rst_n: level just before the coming edge, shifted in at bit 0.
  task automatic step_reset_model();
    clk_reset_before = clk_reset_before << 1;
    if (!rst_n) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
    end else begin
      clk_reset_before[0] = sync_second;
      sync_second = sync_first;
      sync_first = 1'b1;
    end
  endtask

  // MAIN LOOP
  initial begin
    errors = 0;
    edge_count = -1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=<name>");
      $display("BENCH FAIL");
      $finish;
    end
    load_vectors();

    record_index = 0;
    record_left = 0;
    record = '0;
    frame_k = 0;
    gaps_left = 0;
    digest = 32'h811C_9DC5;
    reset_index = 0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    clk_reset_before = '0;
    rule_index = 0;
    ready_mode = 2'd0;
    transfers = 0;
    result_index = 0;
    held_valid = 1'b0;
    held_data = '0;
    frame_start_count = 0;
    frame_start_first = 0;
    frame_start_last = 0;
    write_engine = '{default: 0};
    read_position = 0;
    read_queued = 0;
    read_addressed = 0;
    read_waiting = 1'b0;
    read_seen = 1'b0;
    read_delay_left = 0;
    read_response = '0;
    aclk_edge = -1;
    reset_steps = 0;
    release_edge = -1;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
    quiet_left = QUIET_CYCLES;
    finishing = 1'b0;
    for (int n = 0; n < 4; n++) driven[n] = '0;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 8'h00;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 8'h00;
    axi_rready = 1'b0;

    // inputs for edge 0
    drive_north(1'b0);
    drive_stream();
    step_reset_model();
  end

  // Outputs are sampled and inputs driven at the falling clk edge, half a period from either rising edge.
  always @(negedge clk) begin
    edge_count++;
    if (edge_count % 2 == 0) begin
      aclk_edge++;
      step_axi();
    end
    if (edge_count >= 3) begin
      check_north();
      check_east();
    end
    drive_north(edge_count >= 3);
    drive_stream();
    step_reset_model();

    if (edge_count >= watchdog_cycle) begin
      $display("ERROR: watchdog at cycle %0d with %0d of %0d results", edge_count, result_index, result_count);
      errors++;
      finish_run();
    end

    if (!finishing && edge_count >= end_cycle && result_index >= result_count &&
        write_engine.position >= write_op_count && !write_engine.busy &&
        read_position >= read_op_count && read_queued == 0)
      finishing = 1'b1;
    if (finishing) begin
      quiet_left--;
      if (quiet_left == 0) finish_run();
    end
  end

  task automatic finish_run();
    int mean;
    if (digest !== expected_digest) begin
      $display("ERROR: stimulus digest %08h, expected %08h", digest, expected_digest);
      errors++;
    end
    if (figure_wanted) begin
      if (frame_start_count < 2) begin
        $display("ERROR: fewer than two complete frames for frame_cycles");
        errors++;
      end else begin
        mean = (frame_start_last - frame_start_first + (frame_start_count - 1) / 2) / (frame_start_count - 1);
        $display("FIGURE frame_cycles %0d", mean);
      end
    end
    $display("%s at LAGS %0d: %0d cycles, %0d of %0d results, %0d AXI operations, %0d errors", test_name, lags,
             edge_count, result_index, result_count, write_engine.position + read_position, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
