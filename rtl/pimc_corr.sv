// Sign-error correlator. Passes from the receive side wait in an eight-entry queue, then fetch
// their two history words through the scheduler and update the three taps at the branch's
// rotating lag with one read-modify-write each on the accumulator banks. The pipeline holds still
// in a stalled cycle, and the host reads the frozen set on port B in any cycle the pipeline leaves.
// Outstanding items per correlation set give snap_busy.

module pimc_corr #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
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

    output logic        corr_hist_req,
    output logic        corr_hist_bank,
    output logic [ 7:0] corr_hist_addr,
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
  localparam int QueueDepth = 8;
  localparam logic [2:0] LagLast = 3'(2 * LANES - 1);

  typedef struct packed {
    logic [2:0] branch;
    logic [3:0] index;
    logic       set;
    logic       sign_i;
    logic       sign_q;
  } pass_t;

  // The fetch, update and read-modify-write registers hold still in a stalled cycle.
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
  pass_t [QueueDepth-1:0] queue;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_drop;
  pass_t                  queue_front;

  assign queue_push = pass_valid && queue_count != 4'(QueueDepth);
  assign queue_drop = pass_valid && queue_count == 4'(QueueDepth);
  assign queue_front = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= {pass_branch, pass_index, pass_set, pass_sign_i, pass_sign_q};
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // Fetch

  logic [Branches-1:0][2:0] rotation;
  logic        fetch_valid;
  logic [2:0]  fetch_branch;
  logic        fetch_set;
  logic        fetch_sign_i;
  logic        fetch_sign_q;
  logic [2:0]  fetch_lag;
  logic [3:0]  fetch_ring;
  logic [1:0]  fetch_issued;
  logic [1:0]  fetch_received;
  logic [47:0] fetch_self;
  logic [23:0] fetch_cross;
  logic        fetch_done;
  logic        update_load;
  logic [2:0]  pop_lag;

  assign fetch_done = fetch_valid && fetch_received == 2'd2;
  assign pop_lag = rotation[queue_front.branch];
  assign queue_pop = run && queue_count != 4'd0 && (!fetch_valid || update_load);

  // first the self word w_s[i], then the cross word w_c[i]
  assign corr_hist_req = fetch_valid && fetch_issued != 2'd2;
  assign corr_hist_bank = fetch_issued == 2'd0 ? fetch_ring[0] : fetch_ring[1];
  assign corr_hist_addr = fetch_issued == 2'd0 ? {2'b00, fetch_branch, fetch_ring[3:1]}
                                               : {2'b01, fetch_branch, fetch_ring[3:2], fetch_ring[0]};

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      fetch_valid <= 1'b0;
      fetch_branch <= '0;
      fetch_set <= 1'b0;
      fetch_sign_i <= 1'b0;
      fetch_sign_q <= 1'b0;
      fetch_lag <= '0;
      fetch_ring <= '0;
      fetch_issued <= '0;
      fetch_received <= '0;
      fetch_self <= '0;
      fetch_cross <= '0;
    end else begin
      if (queue_pop) begin
        rotation[queue_front.branch] <= pop_lag == LagLast ? 3'd0 : pop_lag + 3'd1;
        fetch_valid <= 1'b1;
        fetch_branch <= queue_front.branch;
        fetch_set <= queue_front.set;
        fetch_sign_i <= queue_front.sign_i;
        fetch_sign_q <= queue_front.sign_q;
        fetch_lag <= pop_lag;
        fetch_ring <= queue_front.index - {1'b0, pop_lag};
        fetch_issued <= '0;
        fetch_received <= '0;
      end else begin
        if (update_load) begin
          fetch_valid <= 1'b0;
        end
        if (corr_hist_grant) begin
          fetch_issued <= fetch_issued + 2'd1;
        end
        if (corr_hist_rvalid) begin
          fetch_received <= fetch_received + 2'd1;
          if (fetch_received == 2'd0) begin
            fetch_self <= corr_hist_rdata[47:0];
          end else begin
            fetch_cross <= corr_hist_rdata[47:24];
          end
        end
      end
    end
  end

  // Update

  logic [1:0][Branches-1:0][2*LANES-1:0] visited;
  logic        update_valid;
  logic [1:0]  update_tap;
  logic [2:0]  update_branch;
  logic        update_set;
  logic [2:0]  update_lag;
  logic        update_fresh;
  logic        update_sign_i;
  logic        update_sign_q;
  logic [71:0] update_basis;
  logic        update_issue;
  logic [23:0] tap_basis;
  logic signed [11:0] basis_i;
  logic signed [11:0] basis_q;
  logic signed [13:0] delta_i;
  logic signed [13:0] delta_q;

  assign update_issue = run && update_valid;
  assign update_load = run && fetch_done && (!update_valid || update_tap == 2'd2);

  // third, fifth, then cross at the pass's lag
  assign tap_basis = update_basis[24*update_tap+:24];
  assign basis_i = tap_basis[11:0];
  assign basis_q = tap_basis[23:12];

  // d = (sI*bI + sQ*bQ, sQ*bI - sI*bQ)
  assign delta_i = (update_sign_i ? -14'(basis_i) : 14'(basis_i)) + (update_sign_q ? -14'(basis_q) : 14'(basis_q));
  assign delta_q = (update_sign_q ? -14'(basis_i) : 14'(basis_i)) + (update_sign_i ? 14'(basis_q) : -14'(basis_q));

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_tap <= '0;
      update_branch <= '0;
      update_set <= 1'b0;
      update_lag <= '0;
      update_fresh <= 1'b0;
      update_sign_i <= 1'b0;
      update_sign_q <= 1'b0;
      update_basis <= '0;
    end else begin
      if (update_load) begin
        update_valid <= 1'b1;
        update_tap <= '0;
        update_branch <= fetch_branch;
        update_set <= fetch_set;
        update_lag <= fetch_lag;
        update_fresh <= !visited[fetch_set][fetch_branch][fetch_lag];
        update_sign_i <= fetch_sign_i;
        update_sign_q <= fetch_sign_q;
        update_basis <= {fetch_cross, fetch_self};
      end else if (update_valid) begin
        update_valid <= update_tap != 2'd2;
        update_tap <= update_tap + 2'd1;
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
      end
    end else begin
      modify_valid[0] <= update_valid;
      modify_address[0] <= {update_set, update_branch, update_tap, update_lag};
      modify_delta_i[0] <= delta_i;
      modify_delta_q[0] <= delta_q;
      modify_fresh[0] <= update_fresh;
      modify_last[0] <= update_tap == 2'd2;
      modify_valid[1] <= modify_valid[0];
      modify_address[1] <= modify_address[0];
      modify_delta_i[1] <= modify_delta_i[0];
      modify_delta_q[1] <= modify_delta_q[0];
      modify_fresh[1] <= modify_fresh[0];
      modify_last[1] <= modify_last[0];
    end
  end

  function automatic logic [31:0] accumulate(input logic [31:0] sum, input logic [13:0] delta, input logic fresh);
    logic [32:0] total;
    total = {sum[31], sum} + {{19{delta[13]}}, delta};
    if (fresh) begin
      return {{18{delta[13]}}, delta};
    end else if (total[32] != total[31]) begin
      return total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return total[31:0];
  endfunction

  assign write_access = run && modify_valid[1];
  assign write_i = accumulate(acc_i, modify_delta_i[1], modify_fresh[1]);
  assign write_q = accumulate(acc_q, modify_delta_q[1], modify_fresh[1]);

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
  assign host_address = {!corr_active_set, corr_req_branch, corr_req_term, corr_req_lag};
  assign host_issue = corr_req && !host_pending && !update_issue;

  // A pass needs at least five cycles in the fetch stage and three in the update stage, so a
  // host read never waits more than three cycles and never needs the 16-cycle stall.
  assign corr_stall_request = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_zero <= 1'b0;
      host_q <= 1'b0;
      corr_done <= 1'b0;
      corr_rdata <= '0;
    end else begin
      if (host_issue) begin
        host_pending <= 1'b1;
        host_zero <= !visited[!corr_active_set][corr_req_branch][corr_req_lag];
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
      .write_addr  (modify_address[1]),
      .write_data  (write_i),
      .read_access (update_issue || (host_issue && !corr_req_q)),
      .read_host   (host_issue),
      .read_addr   (host_issue ? host_address : {update_set, update_branch, update_tap, update_lag}),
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
      .write_addr  (modify_address[1]),
      .write_data  (write_q),
      .read_access (update_issue || (host_issue && corr_req_q)),
      .read_host   (host_issue),
      .read_addr   (host_issue ? host_address : {update_set, update_branch, update_tap, update_lag}),
      .pipe_rdata  (acc_q),
      .host_rdata  (host_rdata_q),
      .host_rvalid (host_rvalid_q)
  );

  // Sets and snapshot

  // A set made active starts over, so its first pass over each tap overwrites.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_active_set <= 1'b0;
      visited <= '0;
    end else begin
      if (snapshot_pulse) begin
        corr_active_set <= !corr_active_set;
        visited[!corr_active_set] <= '0;
      end
      if (write_access && modify_last[1]) begin
        visited[modify_address[1][8]][modify_address[1][7:5]][modify_address[1][2:0]] <= 1'b1;
      end
    end
  end

  // Outstanding items per set: accepted, less those ended, written or dropped.
  logic [1:0][5:0] outstanding;
  logic [1:0]      retire_write;
  logic [1:0]      retire_drop;

  assign retire_write = {write_access && modify_last[1] && modify_address[1][8],
                         write_access && modify_last[1] && !modify_address[1][8]};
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
      pass_done_pulse <= write_access && modify_last[1];
      pass_dropped_pulse <= queue_drop;
    end
  end

  assign snap_busy = outstanding[!corr_active_set] != 6'd0;

endmodule
