// pimc_sched and pimc_corr together under the arrival, lane and host rules: how deep the pass queue gets

`include "pass_queue_depth.vh"

module pass_queue_global (
    input         clk,
    input  [ 7:0] ready,
    input         pass_valid,
    input  [ 2:0] pass_branch,
    input  [ 3:0] pass_index,
    input  [ 3:0] pass_fill,
    input         buffer_push,
    input         buffer_head_bank,
    input         buffer_next_bank,
    input         corr_word_buffered,
    input         hist_host_pending,
    input         hist_host_bank,
    input         coef_host_pending,
    input         corr_req,
    input  [ 2:0] corr_req_branch,
    input  [ 1:0] corr_req_term,
    input  [ 2:0] corr_req_lag,
    input         corr_req_q
);

`ifndef PASS_QUEUE_BOUND
  `define PASS_QUEUE_BOUND 31
`endif
`ifndef LANE_BUSY_LIMIT
  `define LANE_BUSY_LIMIT 48
`endif

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  wire       rst_n = !first;
  wire       corr_hist_req;
  wire       corr_hist_bank;
  wire [7:0] corr_hist_addr;
  wire       corr_follow_req;
  wire       corr_follow_bank;
  wire [7:0] corr_follow_addr;
  wire       corr_next_bank;
  wire [7:0] corr_next_addr;
  wire       corr_hist_grant;
  wire       corr_stall_request;
  wire       corr_done;
  wire       buffer_grant;
  wire       hist_host_grant;
  wire       coef_host_grant;
  wire       stall_corr;
  wire       stall_hist;

  // Read data as pimc_hist returns it, valid two unstalled edges after the grant. The words
  // themselves play no part in the queue, so they are zero.
  reg sent = 1'b0;
  reg landed = 1'b0;

  always @(posedge clk) begin
    if (first) begin
      sent <= 1'b0;
      landed <= 1'b0;
    end else if (!stall_hist) begin
      sent <= corr_hist_grant;
      landed <= sent;
    end
  end

  // The sequencer gets no work: the lanes' bank use is cut below and set by the lane rule.
  pimc_sched sched (
      .clk(clk), .rst_n(rst_n), .srst_n(rst_n), .scan_en(1'b0),
      .queue_head(22'd0), .queue_ready(1'b0), .older_word_waiting(1'b0), .form_waiting(8'd0),
      .queue_read_pointer(), .queue_pop(),
      .accept_valid(1'b0), .accept_branch(3'd0), .accept_set(1'b0), .coef_set_busy(), .branch_full(),
      .buffer_count(buffer_count), .buffer_head_bank(buffer_head_bank), .buffer_next_bank(buffer_next_bank),
      .buffer_push(buffer_push), .hist_host_pending(hist_host_pending), .hist_host_bank(hist_host_bank),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(corr_hist_bank), .corr_hist_addr(corr_hist_addr),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(corr_follow_bank), .corr_follow_addr(corr_follow_addr),
      .corr_word_buffered(corr_word_buffered), .corr_next_bank(corr_next_bank), .corr_next_addr(corr_next_addr),
      .buffer_grant(buffer_grant), .hist_host_grant(hist_host_grant), .corr_hist_grant(corr_hist_grant),
      .corr_read(), .coef_host_pending(coef_host_pending), .coef_host_grant(coef_host_grant),
      .corr_stall_request(corr_stall_request),
      .hist_next_access(), .hist_next_write(), .hist_next_address0(), .hist_next_address1(), .hist_next_branch(),
      .coef_next_access(), .coef_next_address(),
      .issue_valid(), .issue_close(), .issue_cross(), .issue_part(), .issue_first(), .issue_last(),
      .issue_branch(), .issue_seq(), .issue_shift(), .issue_committed(), .issue_select(),
      .stall_hist(stall_hist), .stall_coef(), .stall_lane(), .stall_corr(stall_corr), .stall_pulse()
  );

  pimc_corr corr (
      .clk(clk), .rst_n(rst_n), .srst_n(rst_n), .scan_en(1'b0), .stall_corr(stall_corr),
      .pass_valid(pass_valid), .pass_branch(pass_branch), .pass_index(pass_index), .pass_fill(pass_fill),
      .pass_set(1'b0), .pass_sign_i(1'b0), .pass_sign_q(1'b0),
      .item_end_count0(4'd0), .item_end_count1(4'd0), .accept_valid(1'b0), .accept_corr_set(1'b0),
      .snapshot_pulse(1'b0), .corr_active_set(), .snap_busy(), .pass_done_pulse(), .pass_dropped_pulse(),
      .pass_queue_peak(),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(corr_hist_bank), .corr_hist_addr(corr_hist_addr),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(corr_follow_bank), .corr_follow_addr(corr_follow_addr),
      .corr_hist_grant(corr_hist_grant), .corr_hist_rvalid(landed), .corr_hist_rdata(64'd0),
      .corr_req(corr_req), .corr_req_branch(corr_req_branch), .corr_req_term(corr_req_term),
      .corr_req_lag(corr_req_lag), .corr_req_q(corr_req_q), .corr_done(corr_done), .corr_rdata(),
      .corr_stall_request(corr_stall_request)
  );

  // state of both, connected by the script after flatten
  wire [`PASS_QUEUE_BITS-1:0] queue_count;
  wire [1:0] pipe_hist_use;
  wire       pipe_coef_use;
  wire       stall_next;
  wire       host_pending;
  wire       host_rvalid_i;
  wire       host_rvalid_q;

  // Lane rule. The lanes' use of the banks in the next cycle is free, with three limits: it
  // repeats after a stalled cycle as the sequencer's does, the coefficient banks are busy when
  // any history bank is, and of any 64 unstalled cycles at most 48 use a history bank. Any
  // order of busy and free cycles passes, so this takes in every sequence of items.
  wire        lane_busy = pipe_hist_use != 2'b00;
  reg  [ 1:0] lane_before = 2'b00;
  reg         stalled_before = 1'b0;
  reg  [63:0] lane_window = 64'd0;
  reg  [ 6:0] lane_count = 7'd0;
  wire [ 6:0] lane_count_now = lane_count + lane_busy - lane_window[63];

  always @(posedge clk) begin
    lane_before <= pipe_hist_use;
    stalled_before <= !first && stall_next;
    if (first) begin
      lane_window <= 64'd0;
      lane_count <= 7'd0;
    end else if (!stall_next) begin
      lane_window <= {lane_window[62:0], lane_busy};
      lane_count <= lane_count_now;
    end
  end

  always @* begin
    assume (pipe_coef_use == lane_busy);
    if (stalled_before) assume (pipe_hist_use == lane_before);
    if (!stall_next) assume (lane_count_now <= `LANE_BUSY_LIMIT);
  end

  // Write buffer: at most one cross word an item, so at most 8 in any 64 cycles, each on any
  // bank. Its count follows the scheduler's grants.
  reg  [ 3:0] buffer_count = 4'd0;
  reg  [63:0] push_window = 64'd0;
  reg  [ 3:0] push_count = 4'd0;
  wire [ 3:0] push_count_now = push_count + buffer_push - push_window[63];

  always @(posedge clk) begin
    if (first) begin
      buffer_count <= 4'd0;
      push_window <= 64'd0;
      push_count <= 4'd0;
    end else begin
      buffer_count <= buffer_count - buffer_grant + buffer_push;
      push_window <= {push_window[62:0], buffer_push};
      push_count <= push_count_now;
    end
  end

  always @* begin
    if (first) assume (!buffer_push);
    assume (push_count_now <= 4'd8);
    assume (buffer_count - buffer_grant + buffer_push <= 4'd12);
`ifdef WORD_BUFFERED
    if (corr_word_buffered) assume (buffer_count != 0 && corr_next_addr[7:6] == 2'b01);
`else
    assume (!corr_word_buffered);
`endif
  end

  // The failing task drops the arrival rule, so that a pass may come in any cycle.

  // Arrival rule in rounds of 64 cycles from reset: branch b's item of a round has its ready
  // edge between cycles 8b and 8b + 4, and gives at most one pass, 11 to 66 cycles later. An
  // item's pass may come after the next item's ready edge, so each branch keeps two.
  reg [5:0] phase = 6'd0;

  always @(posedge clk) phase <= first ? 6'd0 : phase + 6'd1;

  wire [7:0] pass_now = pass_valid ? 8'd1 << pass_branch : 8'd0;

  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : g_branch
    reg       owed = 1'b0;
    reg [6:0] age = 7'd0;
    reg       older_owed = 1'b0;
    reg [6:0] older_age = 7'd0;

    wire owed_due = owed && age >= 7'd11 && age <= 7'd66;
    wire older_due = older_owed && older_age >= 7'd11 && older_age <= 7'd66;

    always @(posedge clk) begin
      if (first) begin
        owed <= 1'b0;
        older_owed <= 1'b0;
      end else if (ready[b]) begin
        older_owed <= owed && !pass_now[b];
        older_age <= age + 7'd1;
        owed <= 1'b1;
        age <= 7'd1;
      end else begin
        if (pass_now[b] && older_due) older_owed <= 1'b0;
        else if (older_age == 7'd66) older_owed <= 1'b0;
        if (pass_now[b] && !older_due) owed <= 1'b0;
        else if (age == 7'd66) owed <= 1'b0;
        older_age <= older_age + (older_age != 7'd127);
        age <= age + (age != 7'd127);
      end
    end

    always @* begin
      if (ready[b]) assume (phase >= 8 * b && phase <= 8 * b + 4 && !first && !older_owed);
      if (ready[b] && owed) assume (age >= 7'd56);
`ifndef FREE_ARRIVALS
      if (pass_now[b]) assume (owed_due || older_due);
`endif
    end
  end

  // Host rule: one window request at a time, as window_busy in pimc_host allows, each held up to
  // and including the cycle of its grant or answer, and none in the two cycles after it.
  reg [1:0] host_quiet = 2'd0;
  reg       hist_before = 1'b0;
  reg       coef_before = 1'b0;
  reg       corr_before = 1'b0;
  reg       bank_before = 1'b0;

  always @(posedge clk) begin
    bank_before <= hist_host_bank;
    hist_before <= !first && hist_host_pending && !hist_host_grant;
    coef_before <= !first && coef_host_pending && !coef_host_grant;
    corr_before <= !first && corr_req && !corr_done;
    if (first) host_quiet <= 2'd0;
    else if (hist_host_grant || coef_host_grant || corr_done) host_quiet <= 2'd2;
    else if (host_quiet != 0) host_quiet <= host_quiet - 2'd1;
  end

  always @* begin
    assume (hist_host_pending + coef_host_pending + corr_req <= 2'd1);
    if (first || host_quiet != 0) assume (!hist_host_pending && !coef_host_pending && !corr_req);
    if (hist_before) assume (hist_host_pending);
    if (coef_before) assume (coef_host_pending);
    if (corr_before) assume (corr_req);
    if (hist_host_pending && hist_before) assume (hist_host_bank == bank_before);
    if (host_rvalid_i || host_rvalid_q) assume (host_pending);
  end

  // the bound
  always @* begin
    if (!first) begin
      assert (queue_count <= `PASS_QUEUE_BOUND);
      cover (queue_count == `PASS_QUEUE_BOUND);
      cover (hist_host_grant && stall_hist);
      cover (coef_host_grant && stall_hist);
      cover (corr_done);
    end
  end

endmodule
