// The 48-bin grade's design file sets RWC_TOP to tower_rwc_l64_pair.
`ifndef RWC_TOP
`define RWC_TOP tower_rwc_pair
`endif

module tower_rwc_pair_tb;

  localparam int UNITS = 2;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_OPS = 1024;
  localparam int MAX_RESULTS = 16384;
  localparam int MAX_RULES = 64;
  localparam int CONFIG_WORDS = 16;
  localparam int MAX_ERRORS = 20;
  localparam int QUIET_CYCLES = 64;
  localparam int READ_DEPTH = 4;
  localparam int UNIT_DELAY = 2;        // clk edges from a west pin to the east pin of one instance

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
  logic [1:0]  north_valid;
  logic [1:0]  north_ready;
  logic [31:0] north_i;
  logic [31:0] north_q;
  logic [19:0] north_index;
  logic [1:0]  axi_awvalid;
  logic [1:0]  axi_awready;
  logic [15:0] axi_awaddr;
  logic [1:0]  axi_wvalid;
  logic [1:0]  axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic [1:0]  axi_bvalid;
  logic [1:0]  axi_bready;
  logic [3:0]  axi_bresp;
  logic [1:0]  axi_arvalid;
  logic [1:0]  axi_arready;
  logic [15:0] axi_araddr;
  logic [1:0]  axi_rvalid;
  logic [1:0]  axi_rready;
  logic [63:0] axi_rdata;
  logic [3:0]  axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
  // Each instance has a folder of block vectors, rwc0 for u_rwc0 (west) and rwc1 for u_rwc1.
  // The stream of rwc1 is that of rwc0 two cycles later, which the testbench checks.
  logic [31:0]  load_config  [0:CONFIG_WORDS-1];
  logic [63:0]  load_stream  [0:MAX_RECORDS-1];
  logic [159:0] load_axi     [0:MAX_OPS-1];
  logic [63:0]  load_ready   [0:MAX_RULES-1];
  logic [63:0]  load_reset   [0:MAX_RULES-1];
  logic [43:0]  load_results [0:MAX_RESULTS-1];

  logic [63:0]  stream_mem [UNITS][MAX_RECORDS];
  logic [159:0] axi_mem    [UNITS][MAX_OPS];
  logic [63:0]  ready_mem  [UNITS][MAX_RULES];
  logic [63:0]  reset_mem  [MAX_RULES];
  logic [43:0]  result_mem [UNITS][MAX_RESULTS];

  string test_name;
  real   period_ns;

  int lags [UNITS];
  int record_count [UNITS];
  int op_count [UNITS];
  int result_count [UNITS];
  int rule_count [UNITS];
  int reset_count;
  int end_cycle;
  int watchdog_cycle;
  int digest_cycles [UNITS];
  logic [31:0] expected_digest [UNITS];
  logic figure_wanted [UNITS];

  int errors;
  int edge_count;

  // STREAM GENERATORS
  // Generator 0 drives the west pins, generator 1 must repeat it two edges later.
  logic [31:0] stream_lfsr [UNITS];
  int record_index [UNITS];
  int record_left [UNITS];
  logic [63:0] record [UNITS];
  int frame_k [UNITS];
  int gaps_left [UNITS];
  logic [31:0] digest [UNITS];

  // RESET SCHEDULE AND CLK RESET SYNCHRONISER MODEL
  int reset_index;
  logic sync_first;
  logic sync_second;
  logic [3:0] clk_reset_before;   // synchronised rst_n just before the last four edges

  // NORTH READY RULES
  logic [31:0] ready_lfsr [UNITS];
  int rule_index [UNITS];
  logic [1:0] ready_mode [UNITS];
  int transfers [UNITS];

  // RESULT CHECKERS
  int result_index [UNITS];
  logic held_valid [UNITS];
  logic [41:0] held_data [UNITS];
  int frame_start_count [UNITS];
  int frame_start_first [UNITS];
  int frame_start_last [UNITS];

  // AXI ENGINES
  int write_ops [UNITS][MAX_OPS];
  int read_ops [UNITS][MAX_OPS];
  int write_op_count [UNITS];
  int read_op_count [UNITS];

  int write_position [UNITS];
  logic write_busy [UNITS];
  logic [159:0] write_current [UNITS];
  logic write_addr_done [UNITS];
  logic write_data_done [UNITS];
  logic write_response_seen [UNITS];
  int write_delay_left [UNITS];
  logic [1:0] write_response [UNITS];

  logic [159:0] read_queue [UNITS][READ_DEPTH];
  int read_position [UNITS];
  int read_queued [UNITS];              // reads started and not yet answered, oldest first
  int read_addressed [UNITS];           // of those, reads whose address has handshaken
  logic read_waiting [UNITS];           // arvalid driven and not yet taken
  logic read_seen [UNITS];
  int read_delay_left [UNITS];
  logic [33:0] read_response [UNITS];

  int aclk_edge;
  int reset_steps;
  int release_edge;
  logic last_bvalid [UNITS];
  logic last_rvalid [UNITS];

  logic [24:0] driven [0:7];
  int quiet_left;
  logic finishing;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", edge_count, message);
  endtask

  // A failing run ends with a non-zero exit status as well as the verdict line.
  task automatic stop_failed(input string message);
    $display("BENCH FAIL");
    $fatal(1, message);
  endtask

  task automatic stop_on_vectors(input string message);
    $display("ERROR: %s", message);
    stop_failed(message);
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

  task automatic load_unit(input int unit);
    string folder;
    int resets;

    for (int n = 0; n < CONFIG_WORDS; n++) load_config[n] = '0;
    for (int n = 0; n < MAX_RECORDS; n++) load_stream[n] = '0;
    for (int n = 0; n < MAX_OPS; n++) load_axi[n] = '0;
    for (int n = 0; n < MAX_RULES; n++) load_ready[n] = '0;
    for (int n = 0; n < MAX_RULES; n++) load_reset[n] = '0;
    for (int n = 0; n < MAX_RESULTS; n++) load_results[n] = '0;

    folder = $sformatf("tests/cases/%s/rwc%0d/", test_name, unit);
    $readmemh({folder, "config.hex"}, load_config);
    if (load_config[0] !== 32'h5257_4331) stop_on_vectors({"no vectors in ", folder});
    lags[unit] = int'(load_config[1]);
    record_count[unit] = int'(load_config[2]);
    op_count[unit] = int'(load_config[3]);
    result_count[unit] = int'(load_config[4]);
    rule_count[unit] = int'(load_config[5]);
    resets = int'(load_config[6]);
    if (int'(load_config[7]) > end_cycle) end_cycle = int'(load_config[7]);
    if (int'(load_config[8]) > watchdog_cycle) watchdog_cycle = int'(load_config[8]);
    stream_lfsr[unit] = load_config[9];
    ready_lfsr[unit] = load_config[10];
    expected_digest[unit] = load_config[11];
    digest_cycles[unit] = int'(load_config[12]);
    figure_wanted[unit] = load_config[13][0];
    if (record_count[unit] >= MAX_RECORDS || op_count[unit] >= MAX_OPS || result_count[unit] >= MAX_RESULTS ||
        rule_count[unit] >= MAX_RULES || resets >= MAX_RULES)
      stop_on_vectors({"vectors in ", folder, " exceed the testbench tables"});

    $readmemh({folder, "stream.hex"}, load_stream);
    $readmemh({folder, "axi.hex"}, load_axi);
    $readmemh({folder, "ready.hex"}, load_ready);
    $readmemh({folder, "reset.hex"}, load_reset);
    $readmemh({folder, "results.hex"}, load_results);
    if (!terminated64(load_stream[record_count[unit]]) || load_axi[op_count[unit]] !== {160{1'b1}} ||
        !terminated64(load_ready[rule_count[unit]]) || !terminated64(load_reset[resets]) ||
        load_results[result_count[unit]] !== {44{1'b1}})
      stop_on_vectors({"vector files in ", folder, " do not match config.hex"});

    for (int n = 0; n < MAX_RECORDS; n++) stream_mem[unit][n] = load_stream[n];
    for (int n = 0; n < MAX_OPS; n++) axi_mem[unit][n] = load_axi[n];
    for (int n = 0; n < MAX_RULES; n++) ready_mem[unit][n] = load_ready[n];
    for (int n = 0; n < MAX_RESULTS; n++) result_mem[unit][n] = load_results[n];

    // Both instances share rst_n and aresetn.
    if (unit == 0) begin
      reset_count = resets;
      for (int n = 0; n < MAX_RULES; n++) reset_mem[n] = load_reset[n];
    end else begin
      if (resets != reset_count) stop_on_vectors("the instances' reset schedules differ");
      for (int n = 0; n < resets; n++)
        if (load_reset[n] !== reset_mem[n]) stop_on_vectors("the instances' reset schedules differ");
      if (lags[unit] != lags[0]) stop_on_vectors("the instances' vectors are for different LAGS");
    end

    write_op_count[unit] = 0;
    read_op_count[unit] = 0;
    for (int n = 0; n < op_count[unit]; n++) begin
      if (axi_mem[unit][n][110]) begin
        read_ops[unit][read_op_count[unit]] = n;
        read_op_count[unit]++;
      end else begin
        write_ops[unit][write_op_count[unit]] = n;
        write_op_count[unit]++;
      end
    end
  endtask

  // A swap of the two instances' north ports would go unseen if both expected the same results.
  task automatic check_results_differ();
    if (result_count[0] != result_count[1]) return;
    for (int n = 0; n < result_count[0]; n++)
      if (result_mem[0][n] !== result_mem[1][n]) return;
    stop_on_vectors("both instances expect the same results");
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
  task automatic next_stream_cycle(input int unit, output logic [24:0] word);
    logic valid;
    logic [9:0] x_i;
    logic [9:0] x_q;
    logic [1:0] code;
    logic seg;
    logic strobe;
    logic [63:0] current;

    stream_lfsr[unit] = xorshift(stream_lfsr[unit]);
    valid = 1'b0;
    x_i = stream_lfsr[unit][9:0];
    x_q = stream_lfsr[unit][19:10];
    code = stream_lfsr[unit][21:20];
    seg = stream_lfsr[unit][22];
    strobe = stream_lfsr[unit][23];

    if (gaps_left[unit] > 0) begin
      gaps_left[unit]--;
    end else begin
      while (record_left[unit] == 0 && record_index[unit] < record_count[unit]) begin
        record[unit] = stream_mem[unit][record_index[unit]];
        record_index[unit]++;
        record_left[unit] = int'(record[unit][15:0]);
        frame_k[unit] = int'(record[unit][32:20]);
      end
      current = record[unit];
      if (record_left[unit] > 0) begin
        record_left[unit]--;
        if (current[16]) begin
          valid = 1'b1;
          if (current[17]) begin
            seg = current[18];
            strobe = current[19];
          end else begin
            seg = (frame_k[unit] % 256) == 0;
            strobe = frame_k[unit] == 0;
          end
          if (current[35]) begin
            x_i = current[46:37];
            x_q = current[56:47];
          end
          if (current[36]) code = current[58:57];
          frame_k[unit]++;
          gaps_left[unit] = int'({30'b0, stream_lfsr[unit][25:24] & current[34:33]});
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
  task automatic step_write_engine(input int unit);
    logic [159:0] op;
    logic bready;
    logic [1:0] bresp;
    int skew;
    int start;

    bresp = axi_bresp[2*unit +: 2];

    // A holder stays full from its handshake until the write is performed.
    if (write_busy[unit] && !write_response_seen[unit] && axi_bvalid[unit] !== 1'b1) begin
      if (write_addr_done[unit] && axi_awready[unit] === 1'b1)
        fail($sformatf("rwc%0d awready high with the write address holder full", unit));
      if (write_data_done[unit] && axi_wready[unit] === 1'b1)
        fail($sformatf("rwc%0d wready high with the write data holder full", unit));
    end

    bready = 1'b0;
    if (write_busy[unit]) begin
      op = write_current[unit];
      if (axi_bvalid[unit] === 1'b1 && !write_response_seen[unit]) begin
        if (!write_addr_done[unit] || !write_data_done[unit])
          fail($sformatf("rwc%0d bvalid before both write channels handshook", unit));
        write_response_seen[unit] = 1'b1;
        write_response[unit] = bresp;
        if (op[111] && aclk_edge != op_issue(op) + magnitude(op_skew(op)) + 1)
          fail($sformatf("rwc%0d write 0x%02h performed at aclk edge %0d, expected %0d", unit, op[103:96],
                         aclk_edge, op_issue(op) + magnitude(op_skew(op)) + 1));
      end else if (write_response_seen[unit]) begin
        if (axi_bvalid[unit] !== 1'b1) fail($sformatf("rwc%0d bvalid dropped before bready", unit));
        else if (bresp !== write_response[unit])
          fail($sformatf("rwc%0d bresp changed while bvalid held", unit));
      end
      if (write_response_seen[unit]) begin
        if (write_delay_left[unit] > 0) begin
          write_delay_left[unit]--;
        end else begin
          bready = 1'b1;
          if (bresp !== op[109:108])
            fail($sformatf("rwc%0d write 0x%02h bresp %0d, expected %0d", unit, op[103:96], bresp, op[109:108]));
          write_busy[unit] = 1'b0;
        end
      end
    end else if (axi_bvalid[unit] === 1'b1 && !last_bvalid[unit] && aclk_edge >= 3) begin
      fail($sformatf("rwc%0d bvalid without a write", unit));
    end
    axi_bready[unit] = bready;

    if (!write_busy[unit] && write_position[unit] < write_op_count[unit]) begin
      op = axi_mem[unit][write_ops[unit][write_position[unit]]];
      if (aclk_edge + 1 >= op_issue(op)) begin
        if (op[111] && aclk_edge + 1 > op_issue(op))
          fail($sformatf("rwc%0d write 0x%02h slipped from aclk edge %0d", unit, op[103:96], op_issue(op)));
        write_busy[unit] = 1'b1;
        write_current[unit] = op;
        write_addr_done[unit] = 1'b0;
        write_data_done[unit] = 1'b0;
        write_response_seen[unit] = 1'b0;
        write_delay_left[unit] = int'(op[123:120]);
        write_position[unit]++;
      end
    end

    axi_awvalid[unit] = 1'b0;
    axi_wvalid[unit] = 1'b0;
    if (write_busy[unit]) begin
      op = write_current[unit];
      skew = op_skew(op);
      start = op_issue(op);
      axi_awaddr[8*unit +: 8] = op[103:96];
      axi_wdata[32*unit +: 32] = op[31:0];
      axi_wstrb[4*unit +: 4] = op[107:104];
      if (!write_addr_done[unit] && aclk_edge + 1 >= start + (skew < 0 ? -skew : 0)) begin
        axi_awvalid[unit] = 1'b1;
        if (axi_awready[unit] === 1'b1) write_addr_done[unit] = 1'b1;
      end
      if (!write_data_done[unit] && aclk_edge + 1 >= start + (skew > 0 ? skew : 0)) begin
        axi_wvalid[unit] = 1'b1;
        if (axi_wready[unit] === 1'b1) write_data_done[unit] = 1'b1;
      end
    end
  endtask

  // READ ENGINE
  // A read marked as queued starts while earlier reads still wait for their response, so
  // its address waits in the slave's holder behind a raised rvalid.
  function automatic int read_holder_count(input int unit);
    logic performing;
    performing = read_queued[unit] > 0 && !read_seen[unit] && axi_rvalid[unit] === 1'b1;
    return read_addressed[unit] - ((read_seen[unit] || performing) ? 1 : 0);
  endfunction

  task automatic step_read_engine(input int unit);
    logic [159:0] op;
    logic rready;
    logic [1:0] rresp;
    logic [31:0] rdata;

    rresp = axi_rresp[2*unit +: 2];
    rdata = axi_rdata[32*unit +: 32];

    if (read_holder_count(unit) > 0 && axi_arready[unit] === 1'b1)
      fail($sformatf("rwc%0d arready high with the read address holder full", unit));

    rready = 1'b0;
    if (read_queued[unit] > 0) begin
      op = read_queue[unit][0];
      if (axi_rvalid[unit] === 1'b1 && !read_seen[unit]) begin
        if (read_addressed[unit] == 0) fail($sformatf("rwc%0d rvalid before the read address handshook", unit));
        read_seen[unit] = 1'b1;
        read_response[unit] = {rresp, rdata};
        read_delay_left[unit] = int'(op[123:120]);
        if (op[111] && aclk_edge != op_issue(op) + 1)
          fail($sformatf("rwc%0d read 0x%02h performed at aclk edge %0d, expected %0d", unit, op[103:96], aclk_edge,
                         op_issue(op) + 1));
      end else if (read_seen[unit]) begin
        if (axi_rvalid[unit] !== 1'b1) fail($sformatf("rwc%0d rvalid dropped before rready", unit));
        else if ({rresp, rdata} !== read_response[unit])
          fail($sformatf("rwc%0d read response changed while rvalid held", unit));
      end
      if (read_seen[unit]) begin
        if (read_delay_left[unit] > 0) begin
          read_delay_left[unit]--;
        end else begin
          rready = 1'b1;
          if (rresp !== op[109:108])
            fail($sformatf("rwc%0d read 0x%02h rresp %0d, expected %0d", unit, op[103:96], rresp, op[109:108]));
          if (((rdata ^ op[63:32]) & op[95:64]) !== 32'h0)
            fail($sformatf("rwc%0d read 0x%02h issued at aclk edge %0d gave %08h, expected %08h", unit, op[103:96],
                           op_issue(op), rdata, op[63:32]));
          for (int n = 1; n < READ_DEPTH; n++) read_queue[unit][n-1] = read_queue[unit][n];
          read_queued[unit]--;
          read_addressed[unit]--;
          read_seen[unit] = 1'b0;
        end
      end
    end else if (axi_rvalid[unit] === 1'b1 && !last_rvalid[unit] && aclk_edge >= 3) begin
      fail($sformatf("rwc%0d rvalid without a read", unit));
    end
    axi_rready[unit] = rready;

    if (read_queued[unit] < READ_DEPTH && read_position[unit] < read_op_count[unit]) begin
      op = axi_mem[unit][read_ops[unit][read_position[unit]]];
      if (aclk_edge + 1 >= op_issue(op) && (read_queued[unit] == 0 || op[113])) begin
        if (op[111] && aclk_edge + 1 > op_issue(op))
          fail($sformatf("rwc%0d read 0x%02h slipped from aclk edge %0d", unit, op[103:96], op_issue(op)));
        read_queue[unit][read_queued[unit]] = op;
        read_queued[unit]++;
        read_position[unit]++;
      end
    end

    axi_arvalid[unit] = 1'b0;
    read_waiting[unit] = 1'b0;
    if (read_addressed[unit] < read_queued[unit]) begin
      axi_araddr[8*unit +: 8] = read_queue[unit][read_addressed[unit]][103:96];
      axi_arvalid[unit] = 1'b1;
      if (axi_arready[unit] === 1'b1) read_addressed[unit]++;
      else read_waiting[unit] = 1'b1;
    end
  endtask

  // An aclk reset ends the transfers in flight. Only operations marked as cut may be in flight then.
  task automatic abort_on_aclk_reset(input int unit);
    if (write_busy[unit]) begin
      if (!write_current[unit][112])
        fail($sformatf("rwc%0d write 0x%02h in flight at aresetn", unit, write_current[unit][103:96]));
      write_busy[unit] = 1'b0;
    end
    for (int n = 0; n < read_queued[unit]; n++)
      if (!read_queue[unit][n][112])
        fail($sformatf("rwc%0d read 0x%02h in flight at aresetn", unit, read_queue[unit][n][103:96]));
    read_queued[unit] = 0;
    read_addressed[unit] = 0;
    read_seen[unit] = 1'b0;
    read_waiting[unit] = 1'b0;
    axi_awvalid[unit] = 1'b0;
    axi_wvalid[unit] = 1'b0;
    axi_arvalid[unit] = 1'b0;
    axi_bready[unit] = 1'b0;
    axi_rready[unit] = 1'b0;
  endtask

  task automatic check_axi_reset(input int unit);
    // ready rises by the fourth aclk edge after the later release
    if (release_edge >= 0 && aclk_edge >= release_edge + 4) begin
      if (axi_awvalid[unit] && !write_addr_done[unit] && axi_awready[unit] !== 1'b1 ||
          axi_wvalid[unit] && !write_data_done[unit] && axi_wready[unit] !== 1'b1 ||
          read_waiting[unit] && read_holder_count(unit) == 0 && axi_arready[unit] !== 1'b1)
        fail($sformatf("rwc%0d AXI ready still low four aclk edges after a reset", unit));
    end
    if (reset_steps >= 3) begin
      if (axi_awready[unit] !== 1'b0 || axi_wready[unit] !== 1'b0 || axi_arready[unit] !== 1'b0)
        fail($sformatf("rwc%0d AXI ready high while a domain is in reset", unit));
      if (axi_bvalid[unit] === 1'b1 && !last_bvalid[unit])
        fail($sformatf("rwc%0d write performed while a domain is in reset", unit));
      if (axi_rvalid[unit] === 1'b1 && !last_rvalid[unit])
        fail($sformatf("rwc%0d read performed while a domain is in reset", unit));
      if (!aresetn && (axi_bvalid[unit] !== 1'b0 || axi_rvalid[unit] !== 1'b0))
        fail($sformatf("rwc%0d response held through aresetn", unit));
    end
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

    for (int unit = 0; unit < UNITS; unit++) begin
      check_axi_reset(unit);
      if (!aresetn) begin
        abort_on_aclk_reset(unit);
      end else begin
        step_write_engine(unit);
        step_read_engine(unit);
      end
      last_bvalid[unit] = axi_bvalid[unit] === 1'b1;
      last_rvalid[unit] = axi_rvalid[unit] === 1'b1;
    end
    if (release_edge >= 0 && aclk_edge >= release_edge + 4) release_edge = -1;
  endtask

  // NORTH
  function automatic logic [41:0] north_word(input int unit);
    return {north_index[10*unit +: 10], north_i[16*unit +: 16], north_q[16*unit +: 16]};
  endfunction

  task automatic check_north(input int unit);
    if (clk_reset_before[0] == 1'b0 && north_valid[unit] !== 1'b0) fail($sformatf("rwc%0d north_valid high in reset", unit));
    if (clk_reset_before[0] == 1'b0 && north_index[10*unit +: 10] !== 10'd0)
      fail($sformatf("rwc%0d north_index %0d in reset", unit, north_index[10*unit +: 10]));
    if (held_valid[unit] && clk_reset_before[0]) begin
      if (north_valid[unit] !== 1'b1) fail($sformatf("rwc%0d north_valid dropped before the transfer", unit));
      else if (north_word(unit) !== held_data[unit]) fail($sformatf("rwc%0d north data changed before the transfer", unit));
    end
  endtask

  task automatic drive_north(input int unit, input logic checking);
    logic ready;
    logic [41:0] data;
    logic [43:0] expected;
    logic [63:0] rule;

    while (rule_index[unit] < rule_count[unit]) begin
      rule = ready_mem[unit][rule_index[unit]];
      if (rule[32] ? transfers[unit] >= int'(rule[31:0]) : edge_count + 1 >= int'(rule[31:0])) begin
        ready_mode[unit] = rule[34:33];
        rule_index[unit]++;
      end else begin
        break;
      end
    end
    ready_lfsr[unit] = xorshift(ready_lfsr[unit]);
    ready = ready_mode[unit] == 2'd1 || (ready_mode[unit] == 2'd2 && ready_lfsr[unit][1:0] != 2'd0) ||
            (ready_mode[unit] == 2'd3 && (edge_count + 1) % 2 == 1);
    north_ready[unit] = ready;

    held_valid[unit] = 1'b0;
    if (!checking || north_valid[unit] !== 1'b1) return;
    data = north_word(unit);
    if (!ready) begin
      held_valid[unit] = 1'b1;
      held_data[unit] = data;
      return;
    end
    transfers[unit]++;
    if (result_index[unit] >= result_count[unit]) begin
      fail($sformatf("rwc%0d extra result index %0d I %0d Q %0d", unit, data[41:32], $signed(data[31:16]),
                     $signed(data[15:0])));
    end else begin
      expected = result_mem[unit][result_index[unit]];
      if (data !== expected[41:0])
        fail($sformatf("rwc%0d result %0d: index %0d I %0d Q %0d, expected index %0d I %0d Q %0d", unit,
                       result_index[unit], data[41:32], $signed(data[31:16]), $signed(data[15:0]),
                       expected[41:32], $signed(expected[31:16]), $signed(expected[15:0])));
      // The last frame's pass sees no dump stalls, so frames are timed by their first result.
      if (expected[41:32] == 10'd0) begin
        if (frame_start_count[unit] == 0) frame_start_first[unit] = edge_count + 1;
        frame_start_last[unit] = edge_count + 1;
        frame_start_count[unit]++;
      end
    end
    result_index[unit]++;
  endtask

  // STREAM AND EAST
  // After edge e the pair's east pins carry what was driven for edge e - 3: the four port
  // registers of the two instances load it at edges e - 3 to e. A valid is dropped by any
  // of them that is held in the clk reset.
  task automatic check_east();
    logic [24:0] expected;
    logic [24:0] seen;
    expected = driven[(edge_count - 3) % 8];
    expected[24] = expected[24] & (&clk_reset_before);
    seen = {east_valid, east_i, east_q, east_chip, east_seg, east_frame};
    if (seen !== expected) fail($sformatf("east %07h, expected %07h", seen, expected));
  endtask

  task automatic drive_stream();
    logic [24:0] word;
    logic [24:0] delayed;
    int next_edge;
    next_edge = edge_count + 1;
    while (reset_index < reset_count && int'(reset_mem[reset_index][31:0]) <= next_edge) begin
      rst_n = reset_mem[reset_index][32];
      aresetn = reset_mem[reset_index][33];
      reset_index++;
    end
    next_stream_cycle(0, word);
    if (next_edge < digest_cycles[0]) digest[0] = (digest[0] ^ {7'b0, word}) * 32'h0100_0193;
    driven[next_edge % 8] = word;
    {west_valid, west_i, west_q, west_chip, west_seg, west_frame} = word;

    // the east instance's vectors describe the stream that the west instance passes it
    next_stream_cycle(1, delayed);
    if (next_edge < digest_cycles[1]) digest[1] = (digest[1] ^ {7'b0, delayed}) * 32'h0100_0193;
    if (next_edge >= UNIT_DELAY && delayed !== driven[(next_edge - UNIT_DELAY) % 8])
      fail($sformatf("rwc1 vectors give %07h for edge %0d, the west stream %07h", delayed, next_edge,
                     driven[(next_edge - UNIT_DELAY) % 8]));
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
    end_cycle = 0;
    watchdog_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) stop_on_vectors("no +test=<name>");
    for (int unit = 0; unit < UNITS; unit++) load_unit(unit);
    check_results_differ();

    reset_index = 0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    clk_reset_before = '0;
    aclk_edge = -1;
    reset_steps = 0;
    release_edge = -1;
    quiet_left = QUIET_CYCLES;
    finishing = 1'b0;
    for (int n = 0; n < 8; n++) driven[n] = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      record_index[unit] = 0;
      record_left[unit] = 0;
      record[unit] = '0;
      frame_k[unit] = 0;
      gaps_left[unit] = 0;
      digest[unit] = 32'h811C_9DC5;
      rule_index[unit] = 0;
      ready_mode[unit] = 2'd0;
      transfers[unit] = 0;
      result_index[unit] = 0;
      held_valid[unit] = 1'b0;
      held_data[unit] = '0;
      frame_start_count[unit] = 0;
      frame_start_first[unit] = 0;
      frame_start_last[unit] = 0;
      write_position[unit] = 0;
      write_busy[unit] = 1'b0;
      write_current[unit] = '0;
      write_addr_done[unit] = 1'b0;
      write_data_done[unit] = 1'b0;
      write_response_seen[unit] = 1'b0;
      write_delay_left[unit] = 0;
      write_response[unit] = '0;
      read_position[unit] = 0;
      read_queued[unit] = 0;
      read_addressed[unit] = 0;
      read_waiting[unit] = 1'b0;
      read_seen[unit] = 1'b0;
      read_delay_left[unit] = 0;
      read_response[unit] = '0;
      last_bvalid[unit] = 1'b0;
      last_rvalid[unit] = 1'b0;
    end

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_awvalid = '0;
    axi_awaddr = '0;
    axi_wvalid = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = '0;
    axi_arvalid = '0;
    axi_araddr = '0;
    axi_rready = '0;

    // inputs for edge 0
    for (int unit = 0; unit < UNITS; unit++) drive_north(unit, 1'b0);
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
      for (int unit = 0; unit < UNITS; unit++) check_north(unit);
      check_east();
    end
    for (int unit = 0; unit < UNITS; unit++) drive_north(unit, edge_count >= 3);
    drive_stream();
    step_reset_model();

    if (edge_count >= watchdog_cycle) begin
      $display("ERROR: watchdog at cycle %0d with %0d of %0d and %0d of %0d results", edge_count, result_index[0],
               result_count[0], result_index[1], result_count[1]);
      errors++;
      finish_run();
    end

    if (!finishing && edge_count >= end_cycle && all_done()) finishing = 1'b1;
    if (finishing) begin
      quiet_left--;
      if (quiet_left == 0) finish_run();
    end
  end

  function automatic logic all_done();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (result_index[unit] < result_count[unit]) return 1'b0;
      if (write_position[unit] < write_op_count[unit] || write_busy[unit]) return 1'b0;
      if (read_position[unit] < read_op_count[unit] || read_queued[unit] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The row runs at the pace of its slower instance, so the figure is the larger of the two.
  task automatic finish_run();
    int mean;
    int slowest;
    int operations;
    slowest = 0;
    operations = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (digest[unit] !== expected_digest[unit]) begin
        $display("ERROR: rwc%0d stimulus digest %08h, expected %08h", unit, digest[unit], expected_digest[unit]);
        errors++;
      end
      operations += write_position[unit] + read_position[unit];
      if (figure_wanted[unit]) begin
        if (frame_start_count[unit] < 2) begin
          $display("ERROR: rwc%0d has fewer than two complete frames for frame_cycles", unit);
          errors++;
        end else begin
          mean = (frame_start_last[unit] - frame_start_first[unit] + (frame_start_count[unit] - 1) / 2) /
                 (frame_start_count[unit] - 1);
          if (mean > slowest) slowest = mean;
        end
      end
    end
    if (slowest > 0) $display("FIGURE frame_cycles %0d", slowest);
    $display("%s at LAGS %0d: %0d cycles, rwc0 %0d of %0d results, rwc1 %0d of %0d results, %0d AXI operations, %0d errors",
             test_name, lags[0], edge_count, result_index[0], result_count[0], result_index[1], result_count[1],
             operations, errors);
    if (errors > 0) stop_failed($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
