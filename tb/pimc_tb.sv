// Self-checking top-level bench of pimc, driven by the case files in tests/cases

module pimc_tb;

  localparam int BRANCHES = 8;
  localparam int ZERO_EDGE = 32;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int TAKE_EDGE = 3;
  localparam int HOST_LIVE_CYCLES = 6;
  localparam int STARTUP_LIMIT = 2000;
  localparam int END_LIMIT = 4000;
  localparam int TRANSFER_LIMIT = 8000;
  localparam int DRAIN_CYCLES = 128;
  // longest wait of a receive sample for its corrected sample, far above the
  // worst output-register contention of any case
  localparam int RECEIVE_LIMIT = 256;
  localparam int STALL_GUARD = 48;
  localparam int ERROR_LIMIT = 20;
  localparam int LATENCY_CAP = 24;
  localparam int SLOT_CYCLES = 8;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  // either response, for an access that meets a core reset before the host side has seen it
  localparam int EITHER = -1;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] PARAM_ADDRESS = 16'h0004;
  localparam logic [15:0] HOST_STATUS_ADDRESS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;
  localparam logic [15:0] SNAPSHOT_ADDRESS = 16'h010C;
  localparam logic [15:0] STALL_COUNT_ADDRESS = 16'h0120;
  localparam logic [15:0] RX_OVERFLOW_ADDRESS = 16'h0114;
  localparam logic [15:0] PASS_PEAK_ADDRESS = 16'h0118;
  localparam logic [15:0] PASS_DROPPED_ADDRESS = 16'h013C;
  // deepest pass queue that the count's facts allow (tb/formal/pass_queue_bound.sby, count)
  localparam int PASS_QUEUE_BOUND = 57;
  localparam logic [15:0] COEF_LOW = 16'h1000;
  localparam logic [15:0] COEF_HIGH = 16'h17FF;
  localparam logic [15:0] CORR_LOW = 16'h2000;
  localparam logic [15:0] CORR_HIGH = 16'h27FF;

  typedef struct {
    int          cycle;
    logic [2:0]  branch;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  typedef enum int {AXI_WRITE, AXI_READ, AXI_POLL, AXI_HOST_READ} axi_kind_t;

  typedef struct {
    int          cycle;
    int          line;
    axi_kind_t   kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          response;
    int          limit;
  } axi_event_t;

  typedef struct {
    int cycle;
    int cycles;
    bit host;
  } reset_event_t;

  typedef struct {
    int          first;
    int          last;
    logic [15:0] address_low;
    logic [15:0] address_high;
  } stall_window_t;

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
    bit          corrected;
    int          ready;
    int          line;
  } expected_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        tx_valid = 1'b0;
  logic [2:0]  tx_branch = 3'd0;
  logic [15:0] tx_i = 16'd0;
  logic [15:0] tx_q = 16'd0;
  logic        rx_valid = 1'b0;
  logic [2:0]  rx_branch = 3'd0;
  logic [15:0] rx_i = 16'd0;
  logic [15:0] rx_q = 16'd0;
  logic        rxc_valid;
  logic [2:0]  rxc_branch;
  logic [15:0] rxc_i;
  logic [15:0] rxc_q;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = 16'd0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  pimc dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_valid      (tx_valid),
    .tx_branch     (tx_branch),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .rx_valid      (rx_valid),
    .rx_branch     (rx_branch),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rxc_valid     (rxc_valid),
    .rxc_branch    (rxc_branch),
    .rxc_i         (rxc_i),
    .rxc_q         (rxc_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Run settings
  real         period_ns = 8.138;
  string       test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  int          lanes = 0;

  // Case contents
  sample_t       transmit_events[$];
  sample_t       receive_events[$];
  reset_event_t  reset_events[$];
  axi_event_t    axi_events[$];
  stall_window_t stall_windows[$];
  expected_t     expected_outputs[BRANCHES][$];
  int            expected_counts[BRANCHES];
  int            window_first = 0;
  int            window_last = -1;
  bit            has_window = 1'b0;
  int            end_cycle = 0;
  bit            has_end = 1'b0;
  logic [31:0]   overflow_expected = 32'd0;

  // Progress
  bit released = 1'b0;
  bit running = 1'b0;
  bit axi_done = 1'b0;
  int init_cycles = 0;
  int edge_count = 0;
  int now_cycle = -ZERO_EDGE;
  int deadline = STARTUP_LIMIT - ZERO_EDGE;
  int transmit_index = 0;
  int receive_index = 0;
  int reset_index = 0;
  int axi_index = 0;
  int core_release_at = 0;
  int host_release_at = 0;
  int core_take_from = 0;
  int host_live_from = 0;
  int core_reset_count = 0;
  int host_reset_count = 0;

  // Output bookkeeping
  sample_t receive_fifo[BRANCHES][$];
  int      overdue_reported[BRANCHES];
  int      outputs_seen[BRANCHES];
  int      receives_taken[BRANCHES];
  int      receives_flushed[BRANCHES];
  int      window_outputs = 0;
  int      window_corrected = 0;
  int      worst_latency = -1;
  int      worst_latency_cycle = 0;
  int      worst_latency_branch = 0;
  int      all_corrected = 0;
  int      all_worst_latency = -1;

  int      stall_reads = 0;
  int      queue_transfers = 0;
  int      held_responses = 0;

  // Host traffic, in all and inside the stall windows
  int      coefficient_writes = 0;
  int      correlation_reads = 0;
  int      snapshot_writes = 0;
  int      window_coefficient_writes = 0;
  int      window_correlation_reads = 0;
  int      window_snapshot_writes = 0;
  int      stalled_cycles = -1;
  int      pass_queue_peak = -1;

  // Errors
  bit    finished = 1'b0;
  int    error_count = 0;
  string first_error = "";

  // AXI monitor state
  bit          monitor_armed = 1'b0;
  int          writes_open = 0;
  int          reads_open = 0;
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [15:0] last_awaddr = 16'd0;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [31:0] last_wdata = 32'd0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp = 2'd0;
  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [15:0] last_araddr = 16'd0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata = 32'd0;
  logic [1:0]  last_rresp = 2'd0;

  // Reporting
  function automatic string run_name();
    return (test_name == "") ? "(no test)" : test_name;
  endfunction

  // Nothing prints after the verdict, since other processes still run in its time step
  task automatic bench_fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (%0d errors)", run_name(), reason, error_count);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic report_error(input string reason);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %s: %s", run_name(), reason);
    end else if (error_count == ERROR_LIMIT + 1) begin
      $display("ERROR %s: further errors are counted, not printed", run_name());
    end
  endtask

  task automatic abort_run(input string reason);
    if (finished) begin
      wait (1'b0);
    end
    error_count++;
    $display("ERROR %s: %s", run_name(), reason);
    bench_fail((first_error == "") ? reason : first_error);
  endtask

  // Random stream from +seed
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks, host rising with every second core rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.138;
    end
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL bad +period_ns");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      host_clk = ~host_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (released) begin
      edge_count++;
      now_cycle = edge_count - ZERO_EDGE;
    end
  end

  // Case file parsing
  function automatic bit is_hex_text(input string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int k = 0; k < text.len(); k++) begin
      if (!((text[k] >= "0" && text[k] <= "9") || (text[k] >= "a" && text[k] <= "f") || (text[k] >= "A" && text[k] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_decimal_text(input string text);
    int start;
    start = (text.len() > 1 && text[0] == "-") ? 1 : 0;
    if (text.len() == start) begin
      return 1'b0;
    end
    for (int k = start; k < text.len(); k++) begin
      if (!(text[k] >= "0" && text[k] <= "9")) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic parse_hex(input string text, input string where, output logic [31:0] value);
    string digits;
    digits = text;
    if (digits.len() > 2 && digits[0] == "0" && (digits[1] == "x" || digits[1] == "X")) begin
      digits = digits.substr(2, digits.len() - 1);
    end
    if (!is_hex_text(digits) || digits.len() > 8) begin
      abort_run($sformatf("%s: '%s' is not a hex number", where, text));
    end
    value = digits.atohex();
  endtask

  task automatic parse_decimal(input string text, input string where, output int value);
    if (!is_decimal_text(text)) begin
      abort_run($sformatf("%s: '%s' is not a decimal number", where, text));
    end
    value = text.atoi();
  endtask

  task automatic parse_response(input string text, input string where, output int value);
    if (text == "OKAY") begin
      value = OKAY;
    end else if (text == "SLVERR") begin
      value = SLVERR;
    end else if (text == "EITHER") begin
      value = EITHER;
    end else begin
      abort_run($sformatf("%s: response '%s' is not OKAY, SLVERR or EITHER", where, text));
    end
  endtask

  task automatic parse_sample(input string field[$], input string where, output sample_t sample);
    int value;
    parse_decimal(field[2], where, value);
    if (value < 0 || value >= BRANCHES) begin
      abort_run($sformatf("%s: branch %0d out of range", where, value));
    end
    sample.branch = value[2:0];
    parse_decimal(field[3], where, value);
    if (value < -32768 || value > 32767) begin
      abort_run($sformatf("%s: I value %0d out of range", where, value));
    end
    sample.i = value[15:0];
    parse_decimal(field[4], where, value);
    if (value < -32768 || value > 32767) begin
      abort_run($sformatf("%s: Q value %0d out of range", where, value));
    end
    sample.q = value[15:0];
  endtask

  // Words of a line, up to a comment
  function automatic void split_words(input string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == "#") begin
        break;
      end
      if (line[k] == " " || line[k] == "\t" || line[k] == "\n" || line[k] == "\r") begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[k])};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
  endfunction

  task automatic load_stimulus(input string path);
    int          file;
    int          line_number;
    int          fields;
    int          cycle;
    int          last_cycle;
    string       line;
    string       where;
    string       keyword;
    string       field[$];
    sample_t     sample;
    axi_event_t  access;
    reset_event_t reset_event;
    stall_window_t window;
    logic [31:0] value;
    int          number;

    file = $fopen(path, "r");
    if (file == 0) begin
      abort_run($sformatf("cannot open %s", path));
    end
    line_number = 0;
    last_cycle = -ZERO_EDGE;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line, field);
      if (field.size() == 0) begin
        continue;
      end
      where = $sformatf("%s line %0d", path, line_number);
      if (field.size() < 2) begin
        abort_run($sformatf("%s: no event after the cycle", where));
      end
      fields = field.size();
      keyword = field[1];
      parse_decimal(field[0], where, cycle);
      if (cycle < last_cycle) begin
        abort_run($sformatf("%s: cycle %0d comes after cycle %0d", where, cycle, last_cycle));
      end
      last_cycle = cycle;

      case (keyword)
        "TX", "RX": begin
          if (fields != 5) begin
            abort_run($sformatf("%s: %s takes branch, I and Q", where, keyword));
          end
          parse_sample(field, where, sample);
          sample.cycle = cycle;
          if (keyword == "TX") begin
            if (transmit_events.size() > 0 && transmit_events[$].cycle == cycle) begin
              abort_run($sformatf("%s: two transmit samples at cycle %0d", where, cycle));
            end
            transmit_events.push_back(sample);
          end else begin
            if (receive_events.size() > 0 && receive_events[$].cycle == cycle) begin
              abort_run($sformatf("%s: two receive samples at cycle %0d", where, cycle));
            end
            receive_events.push_back(sample);
          end
        end

        "WR", "RD", "POLL", "HRD": begin
          access = '{cycle: cycle, line: line_number, kind: AXI_WRITE, address: 16'd0, data: 32'd0,
                     mask: 32'hFFFF_FFFF, response: OKAY, limit: 0};
          if (keyword == "WR") begin
            if (fields != 5) begin
              abort_run($sformatf("%s: WR takes address, data and response", where));
            end
            parse_hex(field[2], where, value);
            access.address = value[15:0];
            parse_hex(field[3], where, access.data);
            parse_response(field[4], where, access.response);
          end else if (keyword == "RD") begin
            if (fields != 6) begin
              abort_run($sformatf("%s: RD takes address, data, mask and response", where));
            end
            access.kind = AXI_READ;
            parse_hex(field[2], where, value);
            access.address = value[15:0];
            parse_hex(field[3], where, access.data);
            parse_hex(field[4], where, access.mask);
            parse_response(field[5], where, access.response);
            if (access.address == RX_OVERFLOW_ADDRESS) begin
              overflow_expected = access.data & access.mask;
            end
          end else if (keyword == "POLL") begin
            if (fields != 6) begin
              abort_run($sformatf("%s: POLL takes address, mask, value and limit", where));
            end
            access.kind = AXI_POLL;
            parse_hex(field[2], where, value);
            access.address = value[15:0];
            parse_hex(field[3], where, access.mask);
            parse_hex(field[4], where, access.data);
            parse_decimal(field[5], where, access.limit);
            if (access.limit < 1) begin
              abort_run($sformatf("%s: POLL limit below 1", where));
            end
          end else begin
            if (fields != 3) begin
              abort_run($sformatf("%s: HRD takes an address", where));
            end
            access.kind = AXI_HOST_READ;
            parse_hex(field[2], where, value);
            access.address = value[15:0];
          end
          axi_events.push_back(access);
        end

        "CRST", "HRST": begin
          if (fields != 3) begin
            abort_run($sformatf("%s: %s takes a cycle count", where, keyword));
          end
          parse_decimal(field[2], where, number);
          if (number < 1) begin
            abort_run($sformatf("%s: reset shorter than a cycle", where));
          end
          reset_event = '{cycle: cycle, cycles: number, host: (keyword == "HRST")};
          reset_events.push_back(reset_event);
        end

        "RANDSTALL": begin
          if (fields != 6) begin
            abort_run($sformatf("%s: RANDSTALL takes first, last, low and high address", where));
          end
          parse_decimal(field[2], where, window.first);
          parse_decimal(field[3], where, window.last);
          parse_hex(field[4], where, value);
          window.address_low = value[15:0];
          parse_hex(field[5], where, value);
          window.address_high = value[15:0];
          if (window.last < window.first || window.address_high < window.address_low) begin
            abort_run($sformatf("%s: empty RANDSTALL range", where));
          end
          stall_windows.push_back(window);
        end

        "WINDOW": begin
          if (fields != 4) begin
            abort_run($sformatf("%s: WINDOW takes first and last cycle", where));
          end
          parse_decimal(field[2], where, window_first);
          parse_decimal(field[3], where, window_last);
          if (window_last < window_first) begin
            abort_run($sformatf("%s: empty WINDOW", where));
          end
          has_window = 1'b1;
        end

        "END": begin
          end_cycle = cycle;
          has_end = 1'b1;
        end

        default: begin
          abort_run($sformatf("%s: unknown event '%s'", where, keyword));
        end
      endcase
    end
    $fclose(file);
    if (!has_end) begin
      abort_run($sformatf("%s has no END", path));
    end
  endtask

  task automatic load_expected(input string path);
    int        file;
    int        line_number;
    int        fields;
    int        value;
    int        branch;
    int        listed[BRANCHES];
    string     line;
    string     where;
    string     field[$];
    expected_t expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      abort_run($sformatf("cannot open %s", path));
    end
    foreach (expected_counts[b]) begin
      expected_counts[b] = -1;
      listed[b] = 0;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line, field);
      if (field.size() == 0) begin
        continue;
      end
      where = $sformatf("%s line %0d", path, line_number);
      fields = field.size();
      if (field[0] == "OUT" && fields == 6) begin
        parse_decimal(field[1], where, branch);
        if (branch < 0 || branch >= BRANCHES) begin
          abort_run($sformatf("%s: branch %0d out of range", where, branch));
        end
        parse_decimal(field[2], where, value);
        expected.i = value[15:0];
        parse_decimal(field[3], where, value);
        expected.q = value[15:0];
        if (field[4] == "C") begin
          expected.corrected = 1'b1;
        end else if (field[4] == "U") begin
          expected.corrected = 1'b0;
        end else begin
          abort_run($sformatf("%s: kind '%s' is neither C nor U", where, field[4]));
        end
        parse_decimal(field[5], where, expected.ready);
        expected.line = line_number;
        expected_outputs[branch].push_back(expected);
        listed[branch]++;
      end else if (field[0] == "COUNT" && fields == 3) begin
        parse_decimal(field[1], where, branch);
        if (branch < 0 || branch >= BRANCHES) begin
          abort_run($sformatf("%s: branch %0d out of range", where, branch));
        end
        parse_decimal(field[2], where, expected_counts[branch]);
      end else begin
        abort_run($sformatf("%s: cannot read '%s'", where, field[0]));
      end
    end
    $fclose(file);
    foreach (listed[b]) begin
      if (expected_counts[b] != listed[b]) begin
        abort_run($sformatf("%s: branch %0d lists %0d outputs but COUNT says %0d", path, b, listed[b], expected_counts[b]));
      end
    end
  endtask

  // Reset levels and unknowns, sampled before anything is driven
  task automatic check_levels();
    if (!core_rst_n && (released || init_cycles >= 4)) begin
      if (rxc_valid !== 1'b0 || rxc_branch !== 3'd0 || rxc_i !== 16'd0 || rxc_q !== 16'd0) begin
        report_error($sformatf("cycle %0d: corrected-sample outputs not low in core reset (valid %b branch %0d I %0d Q %0d)",
                               now_cycle, rxc_valid, rxc_branch, $signed(rxc_i), $signed(rxc_q)));
      end
    end
    if (!host_rst_n && (released || init_cycles >= 4)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'd0
          || s_axi_bresp !== 2'd0 || s_axi_rresp !== 2'd0 || s_axi_rdata !== 32'd0) begin
        report_error($sformatf("cycle %0d: AXI outputs not low in host reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                               now_cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
    if (released && core_rst_n && now_cycle >= core_take_from) begin
      if ($isunknown(rxc_valid) || (rxc_valid && $isunknown({rxc_branch, rxc_i, rxc_q}))) begin
        report_error($sformatf("cycle %0d: unknown corrected-sample output after core reset", now_cycle));
      end
    end
    if (released && host_rst_n && now_cycle >= host_live_from) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})
          || (s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown(s_axi_rresp))) begin
        report_error($sformatf("cycle %0d: unknown AXI ready, valid or response after host reset", now_cycle));
      end
    end
  endtask

  // Every receive sample the core took leaves once, within RECEIVE_LIMIT cycles
  task automatic check_receive_waits();
    for (int b = 0; b < BRANCHES; b++) begin
      if (receive_fifo[b].size() != 0 && now_cycle - receive_fifo[b][0].cycle > RECEIVE_LIMIT
          && overdue_reported[b] != receive_fifo[b][0].cycle) begin
        overdue_reported[b] = receive_fifo[b][0].cycle;
        report_error($sformatf("cycle %0d branch %0d: receive sample of cycle %0d (I %0d Q %0d) has no corrected sample after %0d cycles",
                               now_cycle, b, receive_fifo[b][0].cycle, $signed(receive_fifo[b][0].i),
                               $signed(receive_fifo[b][0].q), RECEIVE_LIMIT));
      end
    end
  endtask

  // Corrected samples against the receive samples and the expected file
  task automatic take_output();
    int        branch;
    int        latency;
    sample_t   received;
    expected_t expected;
    bit        have_received;

    branch = int'(rxc_branch);
    outputs_seen[branch]++;
    have_received = 1'b0;
    if (receive_fifo[branch].size() == 0) begin
      report_error($sformatf("cycle %0d branch %0d: corrected sample %0d (I %0d Q %0d) without a receive sample",
                             now_cycle, branch, outputs_seen[branch], $signed(rxc_i), $signed(rxc_q)));
    end else begin
      received = receive_fifo[branch].pop_front();
      have_received = 1'b1;
      if (received.cycle >= now_cycle) begin
        report_error($sformatf("cycle %0d branch %0d: corrected sample in the cycle of its receive sample (cycle %0d)",
                               now_cycle, branch, received.cycle));
      end
    end

    if (expected_outputs[branch].size() == 0) begin
      report_error($sformatf("cycle %0d branch %0d: extra corrected sample (I %0d Q %0d), expect.txt lists %0d",
                             now_cycle, branch, $signed(rxc_i), $signed(rxc_q), expected_counts[branch]));
      return;
    end
    expected = expected_outputs[branch].pop_front();

    // A receive sample that matches an item must not leave as it came
    if (expected.corrected && have_received && rxc_i === received.i && rxc_q === received.q
        && (expected.i !== received.i || expected.q !== received.q)) begin
      report_error($sformatf("cycle %0d branch %0d: receive sample of cycle %0d matches the item ready at %0d but left uncorrected (I %0d Q %0d)",
                             now_cycle, branch, received.cycle, expected.ready, $signed(rxc_i), $signed(rxc_q)));
    end
    if (rxc_i !== expected.i || rxc_q !== expected.q) begin
      report_error($sformatf("cycle %0d branch %0d: output %0d expected %s I %0d Q %0d (expect.txt line %0d, ready %0d, receive cycle %0d), got I %0d Q %0d",
                             now_cycle, branch, outputs_seen[branch], expected.corrected ? "C" : "U",
                             $signed(expected.i), $signed(expected.q), expected.line, expected.ready,
                             have_received ? received.cycle : -1, $signed(rxc_i), $signed(rxc_q)));
    end
    if (!expected.corrected && have_received && (rxc_i !== received.i || rxc_q !== received.q)) begin
      report_error($sformatf("cycle %0d branch %0d: uncorrected output I %0d Q %0d differs from its receive sample I %0d Q %0d (cycle %0d)",
                             now_cycle, branch, $signed(rxc_i), $signed(rxc_q), $signed(received.i), $signed(received.q), received.cycle));
    end

    // Figures
    if (has_window && now_cycle >= window_first && now_cycle <= window_last) begin
      window_outputs++;
    end
    if (expected.corrected) begin
      latency = now_cycle - expected.ready;
      if (latency <= 0) begin
        report_error($sformatf("cycle %0d branch %0d: corrected sample leaves before its ready edge %0d",
                               now_cycle, branch, expected.ready));
      end
      all_corrected++;
      if (latency > all_worst_latency) begin
        all_worst_latency = latency;
      end
      if (has_window && now_cycle >= window_first && now_cycle <= window_last) begin
        window_corrected++;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_latency_cycle = now_cycle;
          worst_latency_branch = branch;
        end
      end
    end
  endtask

  // Resets at their cycles, as seen from the edge about to come
  task automatic drive_resets(input int next);
    if (!core_rst_n && next == core_release_at) begin
      core_rst_n = 1'b1;
      core_take_from = next + TAKE_EDGE - 1;
    end
    if (!host_rst_n && next == host_release_at) begin
      host_rst_n = 1'b1;
      host_live_from = next + HOST_LIVE_CYCLES;
    end
    while (reset_index < reset_events.size() && reset_events[reset_index].cycle <= next) begin
      if (reset_events[reset_index].cycle < next) begin
        abort_run($sformatf("reset at cycle %0d comes before the bench started driving (cycle %0d)",
                            reset_events[reset_index].cycle, next));
      end
      if (reset_events[reset_index].host) begin
        host_rst_n = 1'b0;
        host_reset_count++;
        host_release_at = next + reset_events[reset_index].cycles;
      end else begin
        core_rst_n = 1'b0;
        core_reset_count++;
        core_release_at = next + reset_events[reset_index].cycles;
        // Samples still in flight are lost with the core reset
        for (int b = 0; b < BRANCHES; b++) begin
          receives_flushed[b] += receive_fifo[b].size();
          receive_fifo[b].delete();
        end
      end
      reset_index++;
    end
  endtask

  task automatic drive_samples(input int next);
    sample_t sample;
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    if (transmit_index < transmit_events.size() && transmit_events[transmit_index].cycle <= next) begin
      sample = transmit_events[transmit_index];
      if (sample.cycle < next) begin
        abort_run($sformatf("transmit sample at cycle %0d comes before the bench started driving (cycle %0d)", sample.cycle, next));
      end
      tx_valid = 1'b1;
      tx_branch = sample.branch;
      tx_i = sample.i;
      tx_q = sample.q;
      transmit_index++;
    end
    if (receive_index < receive_events.size() && receive_events[receive_index].cycle <= next) begin
      sample = receive_events[receive_index];
      if (sample.cycle < next) begin
        abort_run($sformatf("receive sample at cycle %0d comes before the bench started driving (cycle %0d)", sample.cycle, next));
      end
      rx_valid = 1'b1;
      rx_branch = sample.branch;
      rx_i = sample.i;
      rx_q = sample.q;
      receive_index++;
      if (core_rst_n && next >= core_take_from) begin
        receive_fifo[sample.branch].push_back(sample);
        receives_taken[sample.branch]++;
      end
    end
  endtask

  function automatic bit outputs_complete();
    for (int b = 0; b < BRANCHES; b++) begin
      if (expected_outputs[b].size() != 0 || receive_fifo[b].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int b = 0; b < BRANCHES; b++) begin
      if (expected_outputs[b].size() != 0) begin
        text = {text, $sformatf(" branch %0d waits for %0d expected outputs (next: expect.txt line %0d);", b,
                                expected_outputs[b].size(), expected_outputs[b][0].line)};
      end else if (receive_fifo[b].size() != 0) begin
        text = {text, $sformatf(" branch %0d has %0d receive samples without output (first at cycle %0d);", b,
                                receive_fifo[b].size(), receive_fifo[b][0].cycle)};
      end
    end
    if (axi_index < axi_events.size()) begin
      text = {text, $sformatf(" AXI event %0d of %0d not done (stim.txt line %0d)", axi_index, axi_events.size(),
                              axi_events[axi_index].line)};
    end else if (!axi_done) begin
      text = {text, " final ID and HOST_STATUS reads not done"};
    end
    return text;
  endfunction

  // Core-side sampling and driving at every falling edge
  always @(negedge core_clk) begin
    check_levels();
    if (released && core_rst_n && rxc_valid === 1'b1) begin
      take_output();
    end
    if (released && running) begin
      check_receive_waits();
    end
    if (!released) begin
      init_cycles++;
      // The first half of the reset runs in shift mode, where the resets bypass their synchronizers
      test_mode = init_cycles < INITIAL_RESET_CYCLES / 2;
      scan_en = test_mode;
      if (init_cycles >= INITIAL_RESET_CYCLES && host_clk) begin
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
        released = 1'b1;
        core_take_from = TAKE_EDGE - ZERO_EDGE;
        host_live_from = HOST_LIVE_CYCLES - ZERO_EDGE;
      end
    end else begin
      if (running) begin
        drive_resets(now_cycle + 1);
        drive_samples(now_cycle + 1);
      end
      if (now_cycle > deadline) begin
        abort_run($sformatf("watchdog at cycle %0d:%s", now_cycle, pending_summary()));
      end
    end
  end

  // AXI handshake rules, sampled at each host edge
  always @(posedge host_clk) begin
    if (!released || !host_rst_n) begin
      monitor_armed = 1'b0;
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (monitor_armed) begin
        if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp)) begin
          report_error($sformatf("cycle %0d: bvalid or bresp changed before bready (was bresp %0d, now bvalid %b bresp %0d)",
                                 now_cycle, last_bresp, s_axi_bvalid, s_axi_bresp));
        end
        if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)) begin
          report_error($sformatf("cycle %0d: rvalid, rdata or rresp changed before rready (was %h/%0d, now valid %b %h/%0d)",
                                 now_cycle, last_rdata, last_rresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp));
        end
        if (last_awvalid && !last_awready && (!s_axi_awvalid || s_axi_awaddr !== last_awaddr)) begin
          report_error($sformatf("cycle %0d: bench dropped or changed awvalid before awready", now_cycle));
        end
        if (last_wvalid && !last_wready && (!s_axi_wvalid || s_axi_wdata !== last_wdata)) begin
          report_error($sformatf("cycle %0d: bench dropped or changed wvalid before wready", now_cycle));
        end
        if (last_arvalid && !last_arready && (!s_axi_arvalid || s_axi_araddr !== last_araddr)) begin
          report_error($sformatf("cycle %0d: bench dropped or changed arvalid before arready", now_cycle));
        end
        if ((s_axi_awready || s_axi_wready) && !(last_awvalid && last_wvalid)) begin
          report_error($sformatf("cycle %0d: awready or wready high without awvalid and wvalid at the previous host edge", now_cycle));
        end
        if (s_axi_arready && !last_arvalid) begin
          report_error($sformatf("cycle %0d: arready high without arvalid at the previous host edge", now_cycle));
        end
      end
      if (s_axi_awready !== s_axi_wready) begin
        report_error($sformatf("cycle %0d: awready %b and wready %b differ", now_cycle, s_axi_awready, s_axi_wready));
      end
      if (s_axi_bvalid && writes_open == 0) begin
        report_error($sformatf("cycle %0d: bvalid without an open write", now_cycle));
      end
      if (s_axi_rvalid && reads_open == 0) begin
        report_error($sformatf("cycle %0d: rvalid without an open read", now_cycle));
      end
      if (s_axi_bvalid && s_axi_bresp != 2'(OKAY) && s_axi_bresp != 2'(SLVERR)) begin
        report_error($sformatf("cycle %0d: bresp %0d is neither OKAY nor SLVERR", now_cycle, s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rresp != 2'(OKAY) && s_axi_rresp != 2'(SLVERR)) begin
        report_error($sformatf("cycle %0d: rresp %0d is neither OKAY nor SLVERR", now_cycle, s_axi_rresp));
      end

      if ((s_axi_bvalid && !s_axi_bready) || (s_axi_rvalid && !s_axi_rready)) begin
        held_responses++;
      end

      // Open transfers
      if (s_axi_awvalid && s_axi_awready) begin
        writes_open++;
      end
      if (s_axi_bvalid && s_axi_bready && writes_open > 0) begin
        writes_open--;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_open++;
      end
      if (s_axi_rvalid && s_axi_rready && reads_open > 0) begin
        reads_open--;
      end

      monitor_armed = 1'b1;
    end
    last_awvalid = s_axi_awvalid;
    last_awready = s_axi_awready;
    last_awaddr = s_axi_awaddr;
    last_wvalid = s_axi_wvalid;
    last_wready = s_axi_wready;
    last_wdata = s_axi_wdata;
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_arvalid = s_axi_arvalid;
    last_arready = s_axi_arready;
    last_araddr = s_axi_araddr;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  end

  // AXI master, moving at the falling core edge before each host edge
  task automatic host_step();
    do begin
      @(negedge core_clk);
    end while (host_clk);
  endtask

  task automatic drop_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input int ready_delay, input string what,
                           output int response, output bit lost);
    int  epoch;
    int  steps;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;

    epoch = host_reset_count;
    lost = 1'b0;
    response = -1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    steps = 0;
    while (!(address_done && data_done)) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      steps++;
      if (steps > TRANSFER_LIMIT) begin
        abort_run($sformatf("cycle %0d: %s got no awready/wready in %0d host cycles", now_cycle, what, TRANSFER_LIMIT));
      end
    end

    for (int k = 0; k < ready_delay; k++) begin
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
    end
    s_axi_bready = 1'b1;
    steps = 0;
    while (!(s_axi_bvalid && s_axi_bready)) begin
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
      steps++;
      if (steps > TRANSFER_LIMIT) begin
        abort_run($sformatf("cycle %0d: %s got no bvalid in %0d host cycles", now_cycle, what, TRANSFER_LIMIT));
      end
    end
    response = int'(s_axi_bresp);
    host_step();
    s_axi_bready = 1'b0;
    if (host_reset_count != epoch) begin
      drop_master();
      lost = 1'b1;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input int ready_delay, input string what,
                          output logic [31:0] data, output int response, output bit lost);
    int epoch;
    int steps;
    bit taken;

    epoch = host_reset_count;
    lost = 1'b0;
    response = -1;
    data = 32'd0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    steps = 0;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axi_arvalid && s_axi_arready;
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
      steps++;
      if (steps > TRANSFER_LIMIT) begin
        abort_run($sformatf("cycle %0d: %s got no arready in %0d host cycles", now_cycle, what, TRANSFER_LIMIT));
      end
    end
    s_axi_arvalid = 1'b0;

    for (int k = 0; k < ready_delay; k++) begin
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
    end
    s_axi_rready = 1'b1;
    steps = 0;
    while (!(s_axi_rvalid && s_axi_rready)) begin
      host_step();
      if (host_reset_count != epoch) begin
        drop_master();
        lost = 1'b1;
        return;
      end
      steps++;
      if (steps > TRANSFER_LIMIT) begin
        abort_run($sformatf("cycle %0d: %s got no rvalid in %0d host cycles", now_cycle, what, TRANSFER_LIMIT));
      end
    end
    data = s_axi_rdata;
    response = int'(s_axi_rresp);
    host_step();
    s_axi_rready = 1'b0;
    if (host_reset_count != epoch) begin
      drop_master();
      lost = 1'b1;
    end
  endtask

  function automatic string response_name(input int response);
    return (response == OKAY) ? "OKAY" : (response == SLVERR) ? "SLVERR" : (response == EITHER) ? "EITHER" : $sformatf("%0d", response);
  endfunction

  // Coefficient writes that were taken, correlation reads and snapshots, for the summary
  task automatic count_host_traffic(input axi_event_t access, input int response, input int started);
    bit in_window;
    in_window = stall_window_at(started) >= 0;
    if (access.kind == AXI_WRITE && access.address >= COEF_LOW && access.address <= COEF_HIGH && response == OKAY) begin
      coefficient_writes++;
      window_coefficient_writes += int'(in_window);
    end
    if (access.kind != AXI_WRITE && access.address >= CORR_LOW && access.address <= CORR_HIGH) begin
      correlation_reads++;
      window_correlation_reads += int'(in_window);
    end
    if (access.kind == AXI_WRITE && access.address == SNAPSHOT_ADDRESS && access.data[0] && response == OKAY) begin
      snapshot_writes++;
      window_snapshot_writes += int'(in_window);
    end
  endtask

  task automatic run_axi_event(input axi_event_t access);
    string       what;
    int          started;
    int          response;
    int          reads;
    int          delay;
    bit          lost;
    logic [31:0] data;

    started = now_cycle + 1;
    what = $sformatf("stim.txt line %0d (%s %h, started at cycle %0d)", access.line, access.kind.name(), access.address, started);
    // Hold bready and rready back by 0, 1 or 2 host cycles in turn, so the response rules are exercised in every run
    delay = queue_transfers % 3;
    queue_transfers++;
    case (access.kind)
      AXI_WRITE: begin
        axi_write(access.address, access.data, delay, what, response, lost);
        if (!lost && access.response != EITHER && response != access.response) begin
          report_error($sformatf("cycle %0d: %s wrote %h, expected %s, got %s", now_cycle, what, access.data,
                                 response_name(access.response), response_name(response)));
        end
      end

      AXI_READ: begin
        axi_read(access.address, delay, what, data, response, lost);
        if (!lost && access.response != EITHER && response != access.response) begin
          report_error($sformatf("cycle %0d: %s expected %s, got %s", now_cycle, what,
                                 response_name(access.response), response_name(response)));
        end
        if (!lost && !(access.response == EITHER && response == SLVERR) && (data & access.mask) !== (access.data & access.mask)) begin
          report_error($sformatf("cycle %0d: %s expected %h under mask %h, got %h", now_cycle, what,
                                 access.data, access.mask, data));
        end
      end

      AXI_POLL: begin
        reads = 0;
        lost = 1'b0;
        data = ~access.data;
        while (!lost && (data & access.mask) !== (access.data & access.mask) && reads < access.limit) begin
          axi_read(access.address, delay, what, data, response, lost);
          reads++;
          if (!lost && response != OKAY) begin
            report_error($sformatf("cycle %0d: %s poll read %0d got %s", now_cycle, what, reads, response_name(response)));
          end
        end
        if (!lost && (data & access.mask) !== (access.data & access.mask)) begin
          report_error($sformatf("cycle %0d: %s still reads %h under mask %h after %0d reads, expected %h", now_cycle,
                                 what, data, access.mask, reads, access.data));
        end
      end

      AXI_HOST_READ: begin
        axi_read(access.address, delay, what, data, response, lost);
      end
    endcase
    if (lost) begin
      if (!finished) begin
        $display("note: %s lost to host reset at cycle %0d", what, now_cycle);
      end
    end else begin
      count_host_traffic(access, response, started);
    end
  endtask

  // Stall reads between the queued events
  function automatic int stall_window_at(input int cycle);
    foreach (stall_windows[k]) begin
      if (cycle >= stall_windows[k].first && cycle <= stall_windows[k].last) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit stall_windows_ahead(input int cycle);
    foreach (stall_windows[k]) begin
      if (stall_windows[k].last >= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic stall_read(input int window);
    int          words;
    int          response;
    int          resets_before;
    bit          lost;
    logic [15:0] address;
    logic [31:0] data;
    string       what;

    words = (int'(stall_windows[window].address_high) - int'(stall_windows[window].address_low)) / 4 + 1;
    address = stall_windows[window].address_low + 16'(4 * (next_random() % words));
    resets_before = core_reset_count;
    what = $sformatf("stall read of %h from cycle %0d", address, now_cycle + 1);
    stall_reads++;
    axi_read(address, 0, what, data, response, lost);
    if (!lost && response != OKAY && core_reset_count == resets_before) begin
      report_error($sformatf("cycle %0d: %s ended with %s", now_cycle, what, response_name(response)));
    end
  endtask

  task automatic run_axi_queue();
    int start;
    int window;
    while (axi_index < axi_events.size() || stall_windows_ahead(now_cycle + 1)) begin
      host_step();
      if (!host_rst_n) begin
        continue;
      end
      start = now_cycle + 1;
      if (axi_index < axi_events.size() && start >= axi_events[axi_index].cycle) begin
        run_axi_event(axi_events[axi_index]);
        axi_index++;
      end else begin
        window = stall_window_at(start);
        if (window >= 0 && (next_random() % 4) == 0
            && (axi_index >= axi_events.size() || axi_events[axi_index].cycle - start > STALL_GUARD)) begin
          stall_read(window);
        end
      end
    end
  endtask

  task automatic read_host_register(input logic [15:0] address, input string name, output logic [31:0] data);
    int response;
    bit lost;
    axi_read(address, 0, $sformatf("read of %s", name), data, response, lost);
    if (lost || response != OKAY) begin
      abort_run($sformatf("read of %s ended with %s", name, lost ? "a lost transfer" : response_name(response)));
    end
  endtask

  // Figures and the final verdict
  task automatic finish_run();
    real rate;
    real samples_per_slot;

    for (int b = 0; b < BRANCHES; b++) begin
      if (outputs_seen[b] != expected_counts[b]) begin
        report_error($sformatf("branch %0d: %0d corrected samples, COUNT %0d", b, outputs_seen[b], expected_counts[b]));
      end
      if (outputs_seen[b] != receives_taken[b] - receives_flushed[b]) begin
        report_error($sformatf("branch %0d: %0d corrected samples for %0d receive samples (%0d lost to core reset)", b,
                               outputs_seen[b], receives_taken[b] - receives_flushed[b], receives_flushed[b]));
      end
    end

    if (has_window) begin
      $display("note: %0d corrected samples in cycles %0d to %0d, %0d of them paired", window_outputs, window_first,
               window_last, window_corrected);
    end
    if (has_window && test_name == "workload") begin
      rate = real'(window_outputs) * 1000.0 / (real'(window_last - window_first + 1) * period_ns);
      samples_per_slot = real'(window_outputs) * real'(SLOT_CYCLES) / real'(window_last - window_first + 1);
      $display("FIGURE throughput_msps %0.4f", rate);
      if (samples_per_slot < 1.0) begin
        report_error($sformatf("%0d corrected samples in the %0d-cycle window, below one per %0d cycles",
                               window_outputs, window_last - window_first + 1, SLOT_CYCLES));
      end
    end
    if (has_window) begin
      if (window_corrected == 0) begin
        report_error("no paired corrected sample in the window to measure latency");
      end else begin
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("note: worst latency at cycle %0d, branch %0d", worst_latency_cycle, worst_latency_branch);
        if (worst_latency > LATENCY_CAP) begin
          report_error($sformatf("worst latency %0d cycles at cycle %0d branch %0d, above %0d", worst_latency,
                                 worst_latency_cycle, worst_latency_branch, LATENCY_CAP));
        end
      end
    end else if (test_name == "latency") begin
      if (all_corrected == 0) begin
        report_error("no paired corrected sample to measure latency");
      end else begin
        $display("FIGURE latency_cycles %0d", all_worst_latency);
        if (all_worst_latency > LATENCY_CAP) begin
          report_error($sformatf("worst latency %0d cycles, above %0d", all_worst_latency, LATENCY_CAP));
        end
      end
    end

    $display("FIGURE pass_queue_peak %0d", pass_queue_peak);
    $display("note: %0d stall reads, %0d host edges with a response held for its ready", stall_reads, held_responses);
    $display("SUMMARY %s: %0d transmit and %0d receive samples, %0d corrected samples, %0d stalled cycles, %0d stall reads, %0d coefficient writes, %0d correlation reads, %0d snapshots",
             run_name(), transmit_events.size(), receive_events.size(), outputs_seen.sum(), stalled_cycles, stall_reads,
             coefficient_writes, correlation_reads, snapshot_writes);

    // A run with stall windows must stall, and write coefficients and read the frozen set while it does
    if (stall_windows.size() != 0) begin
      $display("note: inside the stall windows %0d stall reads, %0d coefficient writes, %0d correlation reads, %0d snapshots",
               stall_reads, window_coefficient_writes, window_correlation_reads, window_snapshot_writes);
      if (stalled_cycles <= 0 || stall_reads == 0 || window_coefficient_writes == 0 || window_correlation_reads == 0
          || window_snapshot_writes == 0) begin
        report_error($sformatf("the stall windows lack stalls, coefficient writes, correlation reads or snapshots (%0d stalled cycles, %0d stall reads, %0d writes, %0d reads, %0d snapshots)",
                               stalled_cycles, stall_reads, window_coefficient_writes, window_correlation_reads,
                               window_snapshot_writes));
      end
    end
    if (error_count != 0) begin
      bench_fail(first_error);
    end
    $display("note: %s, %0d corrected samples, %0d AXI events, ended at cycle %0d", run_name(), outputs_seen.sum(),
             axi_events.size(), now_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Run control
  initial begin
    logic [31:0] data;
    string       directory;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=<run> given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed == 0) ? 32'h2545_F491 : seed * 32'h9E37_79B9;
      if (random_state == 0) begin
        random_state = 32'h2545_F491;
      end
    end
    foreach (outputs_seen[b]) begin
      overdue_reported[b] = -1_000_000;
      outputs_seen[b] = 0;
      receives_taken[b] = 0;
      receives_flushed[b] = 0;
      expected_counts[b] = 0;
    end

    // Only PARAM before the zero edge, so the first events keep their cycles
    wait (released);
    read_host_register(PARAM_ADDRESS, "PARAM", data);
    lanes = int'(data[3:0]);
    if ((lanes != 3 && lanes != 4) || int'(data[11:8]) != 2 * lanes) begin
      abort_run($sformatf("PARAM reads %h, expected LANES 3 or 4 and taps 2L", data));
    end

    directory = $sformatf("tests/cases/L%0d/%s", lanes, test_name);
    load_stimulus({directory, "/stim.txt"});
    load_expected({directory, "/expect.txt"});
    $display("note: %s, LANES %0d, %0d transmit, %0d receive, %0d AXI events, END at cycle %0d, period %0.3f ns",
             directory, lanes, transmit_events.size(), receive_events.size(), axi_events.size(), end_cycle, period_ns);
    deadline = end_cycle + END_LIMIT;
    running = 1'b1;

    run_axi_queue();
    while (!(now_cycle >= end_cycle && (outputs_complete() || now_cycle > end_cycle + RECEIVE_LIMIT))) begin
      @(negedge core_clk);
    end
    if (!outputs_complete()) begin
      report_error($sformatf("cycle %0d: outputs still missing after the end:%s", now_cycle, pending_summary()));
    end

    // Identity and core state once the case is done
    read_host_register(ID_ADDRESS, "ID", data);
    if (data !== ID_VALUE) begin
      report_error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    end
    read_host_register(HOST_STATUS_ADDRESS, "HOST_STATUS", data);
    if (data[0] !== core_rst_n) begin
      report_error($sformatf("HOST_STATUS reads %h with the core %s reset", data, core_rst_n ? "out of" : "in"));
    end
    read_host_register(STALL_COUNT_ADDRESS, "STALL_COUNT", data);
    stalled_cycles = int'(data[15:0]);
    // the case's last read of it, or 0
    read_host_register(RX_OVERFLOW_ADDRESS, "RX_OVERFLOW", data);
    if (data !== overflow_expected) begin
      report_error($sformatf("RX_OVERFLOW reads %h at the end, expected %h", data, overflow_expected));
    end

    // The pass queue never overflows, and never fills deeper than the rules allow, since core reset.
    read_host_register(PASS_DROPPED_ADDRESS, "PASS_DROPPED", data);
    if (data !== 32'd0) begin
      report_error($sformatf("pass queue overflowed: PASS_DROPPED reads %0d at the end", data));
    end
    read_host_register(PASS_PEAK_ADDRESS, "PASS_PEAK", data);
    pass_queue_peak = int'(data);
    if (pass_queue_peak > PASS_QUEUE_BOUND) begin
      report_error($sformatf("pass queue filled to %0d, deeper than the %0d the rules allow", pass_queue_peak,
                             PASS_QUEUE_BOUND));
    end
    axi_done = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(negedge core_clk);
    end
    finish_run();
  end

endmodule
