// Sign-error correlator. Passes from the receive side wait in a 64-entry queue, then fetch
// one history word through the scheduler, with up to 31 passes in flight, and update the two
// taps that the word holds with one read-modify-write each on the accumulator banks. The branch's
// rotation step picks the word: a self word at lag r, or for the last L steps a cross word that
// holds two neighbouring cross lags. The pipeline holds still in a stalled cycle, and the host
// reads the frozen set on port B in any cycle the pipeline leaves.
// Outstanding items per correlation set give snap_busy.

module pimc_corr #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        stall_corr,

    input  logic        pass_valid,
    input  logic [ 2:0] pass_branch,
    input  logic [ 3:0] pass_index,
    // the rotation never runs ahead of the sample count, so every lag it reads is written
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ 3:0] pass_fill,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pass_set,
    input  logic        pass_sign_i,
    input  logic        pass_sign_q,
    input  logic [ 3:0] item_end_count0,
    input  logic [ 3:0] item_end_count1,
    input  logic        accept_valid,
    input  logic        accept_corr_set,

    input  logic        snapshot_pulse,
    output logic        corr_active_set,
    output logic        snap_busy,
    output logic        pass_done_pulse,
    output logic        pass_dropped_pulse,
    output logic [ 6:0] pass_queue_peak,

    output logic        corr_hist_req,
    output logic        corr_hist_bank,
    output logic [ 7:0] corr_hist_addr,
    output logic        corr_follow_req,
    output logic        corr_follow_bank,
    output logic [ 7:0] corr_follow_addr,
    input  logic        corr_hist_grant,
    input  logic        corr_hist_rvalid,
    // bits [63:48] of a history word are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] corr_hist_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        corr_req,
    input  logic [ 2:0] corr_req_branch,
    input  logic [ 1:0] corr_req_term,
    input  logic [ 2:0] corr_req_lag,
    input  logic        corr_req_q,
    output logic        corr_done,
    output logic [31:0] corr_rdata,
    output logic        corr_stall_request
);

  localparam int Branches = 8;
  localparam int QueueDepth = 64;
  localparam int QueueBits = $clog2(QueueDepth);
  localparam logic [3:0] StepLast = 4'(3 * LANES - 1);
  localparam logic [3:0] CrossStep = 4'(2 * LANES);

  typedef struct packed {
    logic [2:0] branch;
    logic [3:0] index;
    logic       set;
    logic       sign_i;
    logic       sign_q;
  } pass_t;

  // The issue, flight, update and read-modify-write registers hold still in a stalled cycle.
  // Registers that reach an SRAM pin (the issue address, the update and write stages, the host read
  // and the set select) clear on srst_n, so a core reset changes those pins only at a clock edge.
  logic run;
  logic corr_clk;

  assign run = !stall_corr;

  pimc_clock_gate u_corr_gate (
      .clk      (clk),
      .enable   (run),
      .scan_en  (scan_en),
      .gated_clk(corr_clk)
  );

  // Pass queue

  // Passes come from the receive side, which never stalls, so the queue takes them in any cycle.
  // Every stream inside the receive and arrival rules leaves it room with margin.
  pass_t [QueueDepth-1:0] queue;
  logic [QueueBits-1:0]   queue_head;
  logic [QueueBits-1:0]   queue_tail;
  logic [QueueBits:0]     queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_drop;
  pass_t                  queue_front;
  pass_t                  queue_second;
  pass_t                  incoming;

  assign queue_push = pass_valid && queue_count != (QueueBits+1)'(QueueDepth);
  assign queue_drop = pass_valid && queue_count == (QueueBits+1)'(QueueDepth);
  assign incoming = {pass_branch, pass_index, pass_set, pass_sign_i, pass_sign_q};
  assign queue_second = queue[queue_head + 1'b1];

  // The head entry is kept in a register of its own, so the selection among the entries, which
  // sit beside the receive side, ends in a flop and the fetch starts from it. It holds
  // queue[queue_head] whenever the queue is not empty, and a pass pushed into a queue that is
  // empty after this cycle's pop goes straight into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_front <= '0;
    end else if (queue_pop && queue_count > (QueueBits+1)'(1)) begin
      queue_front <= queue_second;
    end else if (queue_push && (queue_count == '0 || (queue_pop && queue_count == (QueueBits+1)'(1)))) begin
      queue_front <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= incoming;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QueueBits+1)'(queue_push) - (QueueBits+1)'(queue_pop);
    end
  end

  // deepest fill since core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_queue_peak <= '0;
    end else if (7'(queue_count) > pass_queue_peak) begin
      pass_queue_peak <= 7'(queue_count);
    end
  end

  // Fetch

  // The issue stage asks for the word of its pass. A pass whose read is granted waits in a
  // list until its word is back and the update takes it, so the next pass can ask in the very
  // next free cycle. The update takes a pass every other cycle, so in a run of free cycles the
  // list gains one pass every two reads and is full after 2*FlightDepth - 4 reads, 60 for the
  // list of 32. A run of free cycles can last a whole round, and a list of 16, full after 28
  // reads, let the correlator fall behind the arrivals.
  localparam int FlightDepth = 32;
  localparam int FlightBits = $clog2(FlightDepth);

  typedef struct packed {
    logic [2:0] branch;
    logic       set;
    logic       sign_i;
    logic       sign_q;
    logic [3:0] step;
  } flight_t;

  logic [Branches-1:0][3:0]      rotation;
  logic                          issue_valid;
  logic                          issue_finish;
  flight_t                       issue_pass;
  logic                          issue_bank;
  logic [7:0]                    issue_addr;
  logic [3:0]                    front_step;
  logic                          front_bank;
  logic [7:0]                    front_addr;
  flight_t [FlightDepth-1:0]     flight;
  logic [FlightDepth-1:0][47:0]  flight_word;
  logic [FlightDepth-1:0]        flight_head;
  logic [FlightBits-1:0]         flight_tail;
  logic [FlightBits-1:0]         flight_fill;
  logic [FlightBits:0]           flight_count;
  logic [FlightBits:0]           flight_ready;
  logic                          flight_room;
  logic                          update_load;

  // word of a pass: w_s[m - r] for step r < 2L, else w_c[m - 2j] for step 2L + j
  function automatic logic [8:0] word_of(input logic [2:0] branch, input logic [3:0] index, input logic [3:0] step);
    logic [3:0] ring;
    if (step < CrossStep) begin
      ring = index - step;
      return {ring[0], 2'b00, branch, ring[3:1]};
    end
    ring = index - {(step - CrossStep), 1'b0}[3:0];
    return {ring[1], 2'b01, branch, ring[3:2], ring[0]};
  endfunction

  assign front_step = rotation[queue_front.branch];
  assign {front_bank, front_addr} = word_of(queue_front.branch, queue_front.index, front_step);
  assign flight_room = flight_count <= (FlightBits+1)'(FlightDepth - 2);
  assign issue_finish = issue_valid && corr_hist_grant;
  assign queue_pop = run && queue_count != '0 && (!issue_valid || issue_finish) && flight_room;

  assign corr_hist_req = issue_valid;
  assign corr_hist_bank = issue_bank;
  assign corr_hist_addr = issue_addr;
  assign corr_follow_req = queue_count != '0 && flight_room;
  assign corr_follow_bank = front_bank;
  assign corr_follow_addr = front_addr;

  // issue
  always_ff @(posedge corr_clk or negedge srst_n) begin
    if (!srst_n) begin
      rotation <= '0;
      issue_valid <= 1'b0;
      issue_pass <= '0;
      issue_bank <= 1'b0;
      issue_addr <= '0;
    end else begin
      if (queue_pop) begin
        rotation[queue_front.branch] <= front_step == StepLast ? 4'd0 : front_step + 4'd1;
        issue_valid <= 1'b1;
        issue_pass <= {queue_front.branch, queue_front.set, queue_front.sign_i, queue_front.sign_q, front_step};
        issue_bank <= front_bank;
        issue_addr <= front_addr;
      end else if (issue_finish) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // passes in flight, words in grant order
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
      flight_word <= '0;
      flight_head <= FlightDepth'(1);
      flight_tail <= '0;
      flight_fill <= '0;
      flight_count <= '0;
      flight_ready <= '0;
    end else begin
      if (issue_finish) begin
        flight[flight_tail] <= issue_pass;
        flight_tail <= flight_tail + 1'b1;
      end
      if (corr_hist_rvalid) begin
        flight_word[flight_fill] <= corr_hist_rdata[47:0];
        flight_fill <= flight_fill + 1'b1;
      end
      if (update_load) begin
        flight_head <= {flight_head[FlightDepth-2:0], flight_head[FlightDepth-1]};
      end
      flight_count <= flight_count + (FlightBits+1)'(issue_finish) - (FlightBits+1)'(update_load);
      flight_ready <= flight_ready + (FlightBits+1)'(corr_hist_rvalid) - (FlightBits+1)'(update_load);
    end
  end

  // The head pointer is one-hot and the head entry is picked by an AND-OR, since a binary
  // select of 32 words fanned out over the whole list and its buffer chain took most of a cycle.
  flight_t     head_pass;
  logic [47:0] head_word;

  always_comb begin
    head_pass = '0;
    head_word = '0;
    for (int k = 0; k < FlightDepth; k++) begin
      head_pass = flight_t'(head_pass | (flight[k] & {$bits(flight_t){flight_head[k]}}));
      head_word = head_word | (flight_word[k] & {48{flight_head[k]}});
    end
  end

  // Update

  logic [1:0][Branches-1:0][3*LANES-1:0] visited;
  logic        update_valid;
  logic        update_tap;
  logic        update_high;
  logic [2:0]  update_branch;
  logic        update_set;
  logic [3:0]  update_step;
  logic        update_fresh;
  logic        update_sign_i;
  logic        update_sign_q;
  logic [47:0] update_word;
  logic        update_issue;
  logic        update_cross;
  logic [1:0]  update_term;
  logic [2:0]  update_lag;
  logic [1:0]  cross_pair;
  logic [23:0] tap_basis;
  logic signed [11:0] basis_i;
  logic signed [11:0] basis_q;
  logic signed [13:0] delta_i;
  logic signed [13:0] delta_q;

  assign update_issue = run && update_valid;
  assign update_load = run && flight_ready != '0 && (!update_valid || update_tap);

  // third then fifth of a self word, or the high then the low half of a cross word
  assign update_cross = update_step >= CrossStep;
  assign cross_pair = 2'(update_step - CrossStep);
  assign update_term = update_cross ? 2'd2 : {1'b0, update_tap};
  assign update_lag = update_cross ? {cross_pair[1:0], update_tap} : update_step[2:0];
  // update_high is update_cross ^ update_tap in a register of its own, so that the select of
  // the word's half, which fans out to the 24 basis bits, starts from a flop.
  assign tap_basis = update_high ? update_word[47:24] : update_word[23:0];
  assign basis_i = tap_basis[11:0];
  assign basis_q = tap_basis[23:12];

  // d = (sI*bI + sQ*bQ, sQ*bI - sI*bQ)
  assign delta_i = (update_sign_i ? -14'(basis_i) : 14'(basis_i)) + (update_sign_q ? -14'(basis_q) : 14'(basis_q));
  assign delta_q = (update_sign_q ? -14'(basis_i) : 14'(basis_i)) + (update_sign_i ? 14'(basis_q) : -14'(basis_q));

  always_ff @(posedge corr_clk or negedge srst_n) begin
    if (!srst_n) begin
      update_valid <= 1'b0;
      update_tap <= 1'b0;
      update_high <= 1'b0;
      update_branch <= '0;
      update_set <= 1'b0;
      update_step <= '0;
      update_fresh <= 1'b0;
      update_sign_i <= 1'b0;
      update_sign_q <= 1'b0;
      update_word <= '0;
    end else begin
      if (update_load) begin
        update_valid <= 1'b1;
        update_tap <= 1'b0;
        update_high <= head_pass.step >= CrossStep;
        update_branch <= head_pass.branch;
        update_set <= head_pass.set;
        update_step <= head_pass.step;
        update_fresh <= !visited[head_pass.set][head_pass.branch][head_pass.step];
        update_sign_i <= head_pass.sign_i;
        update_sign_q <= head_pass.sign_q;
        update_word <= head_word;
      end else if (update_valid) begin
        update_valid <= !update_tap;
        update_tap <= 1'b1;
        update_high <= !update_cross;
      end
    end
  end

  // Read-modify-write

  // A tap's read lands in the capture register two unstalled edges after it is issued.
  logic        modify_valid    [2];
  logic [8:0]  modify_address  [2];
  logic [13:0] modify_delta_i  [2];
  logic [13:0] modify_delta_q  [2];
  logic        modify_fresh    [2];
  logic        modify_last     [2];
  logic [3:0]  modify_step     [2];
  logic        write_access;
  logic [31:0] acc_i;
  logic [31:0] acc_q;
  logic [31:0] write_i;
  logic [31:0] write_q;

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        modify_valid[s] <= 1'b0;
        modify_address[s] <= '0;
        modify_delta_i[s] <= '0;
        modify_delta_q[s] <= '0;
        modify_fresh[s] <= 1'b0;
        modify_last[s] <= 1'b0;
        modify_step[s] <= '0;
      end
    end else begin
      modify_valid[0] <= update_valid;
      modify_address[0] <= {update_set, update_branch, update_term, update_lag};
      modify_delta_i[0] <= delta_i;
      modify_delta_q[0] <= delta_q;
      modify_fresh[0] <= update_fresh;
      modify_last[0] <= update_tap;
      modify_step[0] <= update_step;
      modify_valid[1] <= modify_valid[0];
      modify_address[1] <= modify_address[0];
      modify_delta_i[1] <= modify_delta_i[0];
      modify_delta_q[1] <= modify_delta_q[0];
      modify_fresh[1] <= modify_fresh[0];
      modify_last[1] <= modify_last[0];
      modify_step[1] <= modify_step[0];
    end
  end

  // The saturating add takes two stages, the low half and its carry first, and the sums are
  // registered before the macros' data pins. The correlator's logic sits between the history
  // banks at the north and the accumulators at the south, and one stage of add and wire took
  // more than the cycle. The next read of the same tap comes a whole rotation later.
  logic        low_valid;
  logic [8:0]  low_address;
  logic        low_last;
  logic [3:0]  low_step;
  logic        low_fresh;
  logic [13:0] low_delta_i;
  logic [13:0] low_delta_q;
  logic [16:0] low_sum_i;
  logic [16:0] low_sum_q;
  logic [15:0] low_high_i;
  logic [15:0] low_high_q;
  logic        write_valid;
  logic [8:0]  write_address;
  logic        write_last;
  logic [3:0]  write_step;

  function automatic logic [16:0] add_low(input logic [15:0] sum, input logic [13:0] delta);
    return {1'b0, sum} + {1'b0, {2{delta[13]}}, delta};
  endfunction

  function automatic logic [31:0] add_high(input logic [15:0] high, input logic [16:0] low, input logic [13:0] delta,
                                           input logic fresh);
    logic [16:0] upper;
    upper = {high[15], high} + {17{delta[13]}} + {16'd0, low[16]};
    if (fresh) begin
      return {{18{delta[13]}}, delta};
    end else if (upper[16] != upper[15]) begin
      return upper[16] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return {upper[15:0], low[15:0]};
  endfunction

  always_ff @(posedge corr_clk or negedge srst_n) begin
    if (!srst_n) begin
      low_valid <= 1'b0;
      low_address <= '0;
      low_last <= 1'b0;
      low_step <= '0;
      low_fresh <= 1'b0;
      low_delta_i <= '0;
      low_delta_q <= '0;
      low_sum_i <= '0;
      low_sum_q <= '0;
      low_high_i <= '0;
      low_high_q <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_last <= 1'b0;
      write_step <= '0;
      write_i <= '0;
      write_q <= '0;
    end else begin
      low_valid <= modify_valid[1];
      low_address <= modify_address[1];
      low_last <= modify_last[1];
      low_step <= modify_step[1];
      low_fresh <= modify_fresh[1];
      low_delta_i <= modify_delta_i[1];
      low_delta_q <= modify_delta_q[1];
      low_sum_i <= add_low(acc_i[15:0], modify_delta_i[1]);
      low_sum_q <= add_low(acc_q[15:0], modify_delta_q[1]);
      low_high_i <= acc_i[31:16];
      low_high_q <= acc_q[31:16];
      write_valid <= low_valid;
      write_address <= low_address;
      write_last <= low_last;
      write_step <= low_step;
      write_i <= add_high(low_high_i, low_sum_i, low_delta_i, low_fresh);
      write_q <= add_high(low_high_q, low_sum_q, low_delta_q, low_fresh);
    end
  end

  assign write_access = run && write_valid;

  // Host reads

  logic       host_pending;
  logic       host_issue;
  logic       host_zero;
  logic       host_q;
  logic [8:0] host_address;
  logic [31:0] host_rdata_i;
  logic [31:0] host_rdata_q;
  logic       host_rvalid_i;
  logic       host_rvalid_q;

  // The frozen set is the inactive one, and a tap no pass visited reads as zero.
  logic [3:0] host_step;

  assign host_step = corr_req_term[1] ? CrossStep + {2'd0, corr_req_lag[2:1]} : {1'b0, corr_req_lag};
  assign host_address = {!corr_active_set, corr_req_branch, corr_req_term, corr_req_lag};
  assign host_issue = corr_req && !host_pending && !update_issue;

  // A backed-up pass queue keeps port B busy for up to 24 cycles, so a host read that has waited
  // 16 cycles asks for the stall and goes in the stalled cycle.
  logic [3:0] host_wait;

  assign corr_stall_request = corr_req && !host_pending && !host_issue && host_wait == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (host_issue || !corr_req || host_pending) begin
      host_wait <= '0;
    end else if (host_wait != 4'd15) begin
      host_wait <= host_wait + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      host_pending <= 1'b0;
      host_zero <= 1'b0;
      host_q <= 1'b0;
      corr_done <= 1'b0;
      corr_rdata <= '0;
    end else begin
      if (host_issue) begin
        host_pending <= 1'b1;
        host_zero <= !visited[!corr_active_set][corr_req_branch][host_step];
        host_q <= corr_req_q;
      end else if (corr_done) begin
        host_pending <= 1'b0;
      end
      corr_done <= host_rvalid_i || host_rvalid_q;
      corr_rdata <= host_zero ? 32'd0 : host_q ? host_rdata_q : host_rdata_i;
    end
  end

  // Accumulator banks

  pimc_sram_2p #(
      .WORDS(512),
      .BITS(32),
      .ADDR_BITS(9)
  ) acc_bank_i (
      .clk         (clk),
      .rst_n       (rst_n),
      .stall       (stall_corr),
      .write_access(write_access),
      .write_addr  (write_address),
      .write_data  (write_i),
      .read_access (update_issue || (host_issue && !corr_req_q)),
      .read_host   (host_issue),
      .read_addr   (host_issue ? host_address : {update_set, update_branch, update_term, update_lag}),
      .pipe_rdata  (acc_i),
      .host_rdata  (host_rdata_i),
      .host_rvalid (host_rvalid_i)
  );

  pimc_sram_2p #(
      .WORDS(512),
      .BITS(32),
      .ADDR_BITS(9)
  ) acc_bank_q (
      .clk         (clk),
      .rst_n       (rst_n),
      .stall       (stall_corr),
      .write_access(write_access),
      .write_addr  (write_address),
      .write_data  (write_q),
      .read_access (update_issue || (host_issue && corr_req_q)),
      .read_host   (host_issue),
      .read_addr   (host_issue ? host_address : {update_set, update_branch, update_term, update_lag}),
      .pipe_rdata  (acc_q),
      .host_rdata  (host_rdata_q),
      .host_rvalid (host_rvalid_q)
  );

  // Sets and snapshot

  // A set made active starts over, so its first pass over each tap overwrites.
  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      corr_active_set <= 1'b0;
      visited <= '0;
    end else begin
      if (snapshot_pulse) begin
        corr_active_set <= !corr_active_set;
        visited[!corr_active_set] <= '0;
      end
      if (write_access && write_last) begin
        visited[write_address[8]][write_address[7:5]][write_step] <= 1'b1;
      end
    end
  end

  // Outstanding items per set: accepted, less those ended, written or dropped.
  logic [1:0][5:0] outstanding;
  logic [1:0]      retire_write;
  logic [1:0]      retire_drop;

  assign retire_write = {write_access && write_last && write_address[8],
                         write_access && write_last && !write_address[8]};
  assign retire_drop = {queue_drop && pass_set, queue_drop && !pass_set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      pass_done_pulse <= 1'b0;
      pass_dropped_pulse <= 1'b0;
    end else begin
      outstanding[0] <= outstanding[0] + {5'd0, accept_valid && !accept_corr_set} - {2'd0, item_end_count0}
                        - {5'd0, retire_write[0]} - {5'd0, retire_drop[0]};
      outstanding[1] <= outstanding[1] + {5'd0, accept_valid && accept_corr_set} - {2'd0, item_end_count1}
                        - {5'd0, retire_write[1]} - {5'd0, retire_drop[1]};
      pass_done_pulse <= write_access && write_last;
      pass_dropped_pulse <= queue_drop;
    end
  end

  assign snap_busy = outstanding[!corr_active_set] != 6'd0;

endmodule
