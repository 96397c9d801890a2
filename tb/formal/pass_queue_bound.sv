// pimc_sched and pimc_corr together under the rules of the pass queue count, kept as budgets per round

`include "pass_queue_depth.vh"

module pass_queue_bound (
    input         clk,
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
  `define PASS_QUEUE_BOUND 41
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
  wire [6:0] pass_queue_peak;
  wire       pass_dropped_pulse;

  // read data valid two unstalled edges after the grant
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
      .snapshot_pulse(1'b0), .corr_active_set(), .snap_busy(), .pass_done_pulse(),
      .pass_dropped_pulse(pass_dropped_pulse), .pass_queue_peak(pass_queue_peak),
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
  wire [1:0] hist_use;
  wire       stall_next;
  wire       corr_asked;
  wire       ask_bank;
  wire       buffer_grant_next;
  wire       buffer_bank;
  wire       host_pending;
  wire       host_rvalid_i;
  wire       host_rvalid_q;
  wire       corr_grant_next;
  wire       issue_valid;
  wire [`FLIGHT_BITS:0] flight_count;
  wire [`FLIGHT_BITS:0] flight_ready;

  // round count
  reg  [5:0] phase = 6'd0;
  wire       round_start = phase == 6'd63;
  wire       items_open = phase == 6'd10;

  always @(posedge clk) phase <= first ? 6'd0 : phase + 6'd1;

  // Arrival rule. The pass of a branch's item of round k comes in cycles 64k + 11 to 64k + 138,
  // so in any cycle two items of each branch may still send theirs: the older closes after
  // phase 10 and the item of the round opens. The count only needs how many are open, and a pass
  // takes the older item first, which leaves every later pass at least the room it had.
  reg  [3:0] older_items = 4'd8;
  reg  [3:0] newer_items = 4'd8;
  wire       take_older = pass_valid && older_items != 0;
  wire       take_newer = pass_valid && older_items == 0;

  always @(posedge clk) begin
    if (first) begin
      older_items <= 4'd8;
      newer_items <= 4'd8;
    end else if (items_open) begin
      older_items <= newer_items - take_newer;
      newer_items <= 4'd8;
    end else begin
      older_items <= older_items - take_older;
      newer_items <= newer_items - take_newer;
    end
  end

  always @* begin
    if (first) assume (!pass_valid);
    if (pass_valid) assume (older_items != 0 || newer_items != 0);
  end

  // Lane rule. The lanes' bank use in the next cycle is free, repeats after a stalled cycle as
  // the sequencer's does, and the coefficient banks are busy when a history bank is. A round
  // adds 48 busy cycles to the budget, and the budget holds at most 60, the 12 being the work
  // a period may begin with. A stalled cycle uses none of it.
  wire       lane_busy = pipe_hist_use != 2'b00;
  wire       lane_spend = !first && lane_busy && !stall_next;
  reg  [1:0] lane_before = 2'b00;
  reg        stalled_before = 1'b0;
  reg  [5:0] lane_budget = 6'd60;

  always @(posedge clk) begin
    lane_before <= pipe_hist_use;
    stalled_before <= !first && stall_next;
    if (first) lane_budget <= 6'd60;
    else if (round_start) lane_budget <= (lane_budget - lane_spend > 6'd12) ? 6'd60 : lane_budget - lane_spend + 6'd48;
    else lane_budget <= lane_budget - lane_spend;
  end

  always @* begin
    assume (pipe_coef_use == lane_busy);
    if (stalled_before) assume (pipe_hist_use == lane_before);
    if (lane_spend) assume (lane_budget != 0);
  end

  // Write buffer. It never holds more than 8 words, so it never stalls. A free cycle of the
  // correlator's bank that goes to the buffer, or in which the pass's word is still buffered,
  // comes out of a budget of 4 a round that holds at most 16: the buffer writes that bank in two
  // rounds of four, and may hold 8 words on it when a period begins.
  reg  [3:0] buffer_count = 4'd0;
  reg  [4:0] buffer_budget = 5'd16;
  wire       read_lost = !first && corr_asked && !stall_next && !hist_use[ask_bank]
                         && (corr_word_buffered || (buffer_grant_next && buffer_bank == ask_bank));

  always @(posedge clk) begin
    if (first) begin
      buffer_count <= 4'd0;
      buffer_budget <= 5'd16;
    end else begin
      buffer_count <= buffer_count - buffer_grant + buffer_push;
      if (round_start) buffer_budget <= (buffer_budget - read_lost > 5'd12) ? 5'd16 : buffer_budget - read_lost + 5'd4;
      else buffer_budget <= buffer_budget - read_lost;
    end
  end

  always @* begin
    if (first) assume (!buffer_push);
    assume (buffer_count - buffer_grant + buffer_push <= 4'd8);
    if (read_lost) assume (buffer_budget != 0);
  end

  // Host rule: one window request at a time, each held up to and including the cycle of its
  // grant or answer, and none in the two cycles after it.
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
`ifdef STALL_FREE
    assume (!hist_host_pending && !coef_host_pending && !corr_req);
`endif
    assume (hist_host_pending + coef_host_pending + corr_req <= 2'd1);
    if (first || host_quiet != 0) assume (!hist_host_pending && !coef_host_pending && !corr_req);
    if (hist_before) assume (hist_host_pending);
    if (coef_before) assume (coef_host_pending);
    if (corr_before) assume (corr_req);
    if (hist_host_pending && hist_before) assume (hist_host_bank == bank_before);
    if (host_rvalid_i || host_rvalid_q) assume (host_pending);
  end

  // Stall spacing across the three kinds of forced access and the correlator's read. Each
  // kind is spaced on its own by the scheduler and correlator proofs; this joins them.
  reg [4:0] since_stall = 5'd31;

  always @(posedge clk) begin
    if (first) since_stall <= 5'd31;
    else if (stall_next) since_stall <= 5'd1;
    else if (since_stall != 5'd31) since_stall <= since_stall + 5'd1;
  end

`ifndef SPACING_LIMIT
  `define SPACING_LIMIT 5'd17
`endif
`ifndef HEAVY_SPACING
  `define HEAVY_SPACING 5'd17
`endif
`ifndef HEAVY_CYCLES
  `define HEAVY_CYCLES 9'd0
`endif

`ifdef STALL_SPACING
  always @* if (!first && stall_next) assert (since_stall >= `SPACING_LIMIT);
`else

  // With the stall cut loose by the script, it comes at the spacing proved above and no closer.
  // The host then stays idle: past the stall, its grants come after the correlator's.
`ifdef STALL_FREE
  always @* if (stall_next) assume (!first && since_stall >= 5'd17);
`endif

  // the bound
  always @* begin
    if (!first) begin
      assert (queue_count <= `PASS_QUEUE_BOUND);
      assert (pass_queue_peak <= `PASS_QUEUE_BOUND);
      assert (!pass_dropped_pulse);
    end
  end
`endif

`ifdef INVARIANTS
  // The counter model's strengthening on the joined RTL, with the passes not yet granted as its
  // waiting count. It fails by induction where the flight list is full: the correlator then
  // skips free cycles that no budget pays for, which the counter model leaves out.
  wire [6:0] waiting = queue_count + issue_valid - corr_hist_grant;
  wire [6:0] left = 7'd64 - phase;
  wire [4:0] stall_delay = since_stall >= 5'd17 ? 5'd0 : 5'd17 - since_stall;
  wire [6:0] stall_room = left - 7'd1 - {2'd0, stall_delay};
  wire [2:0] stalls_left = (left <= {2'd0, stall_delay}) ? 3'd0
                         : 3'd1 + (stall_room >= 7'd17) + (stall_room >= 7'd34) + (stall_room >= 7'd51);
  reg  [2:0] stalls_done = 3'd0;

  always @(posedge clk) begin
    if (first || round_start) stalls_done <= 3'd0;
    else stalls_done <= stalls_done + stall_next;
  end

  wire [3:0] older_usable = (older_items < 4'd11 - phase[3:0]) ? older_items : 4'd11 - phase[3:0];
  wire [5:0] arrivals_left = phase <= 6'd10 ? older_usable + newer_items + 6'd8 : older_items + newer_items;
  wire signed [9:0] reach = $signed({3'd0, lane_budget}) + $signed({4'd0, buffer_budget})
                          + $signed({6'd0, stalls_left}) - $signed({2'd0, left});
  wire signed [9:0] carry = reach > 10'sd24 ? 10'sd24 : reach;
  wire signed [9:0] excess = $signed({2'd0, waiting}) + $signed({3'd0, arrivals_left}) + carry;

  always @* begin
    if (!first) begin
      assert (lane_budget <= 6'd60 && buffer_budget <= 5'd16);
      assert (older_items <= 4'd8 && newer_items <= 4'd8);
      assert (stalls_done <= 3'd4);
      if (stalls_done != 0) assert ({1'b0, since_stall} <= phase && phase - since_stall >= 6'd17 * (stalls_done - 3'd1));
      assert ({1'b0, lane_budget} + buffer_budget + phase >= 8'd52 + stalls_done);
      assert (excess <= 10'sd45);
      if (!issue_valid) assert (waiting <= 7'd1 || (waiting == 7'd2 && since_stall == 5'd1));
      if (corr_hist_grant) assert (issue_valid);
      assert (flight_count <= `FLIGHT_DEPTH - 1);
      assert ({1'b0, flight_count} == {1'b0, flight_ready} + sent + landed);
    end
  end
`endif

`ifdef HEAVY_STREAM
  // The count model's heavy stream with the stall left free: every pass as soon as its item
  // allows, a stall whenever the spacing allows, and each read the correlator asks for taken by
  // the buffer while its budget holds more than 5 or else by the lanes.
  reg  [8:0] cycle = 9'd0;
  wire       released = `HEAVY_CYCLES != 0 && cycle >= `HEAVY_CYCLES;

  always @(posedge clk) if (cycle != 9'd511) cycle <= cycle + 9'd1;

  always @* begin
    if (!first) begin
      assume (pass_valid == (older_items != 0 || newer_items != 0));
      assume (!buffer_push);
      if (released) begin
        assume (pipe_hist_use == 2'b00 && !corr_word_buffered);
      end else begin
`ifdef STALL_FREE
        assume (stall_next == (since_stall >= `HEAVY_SPACING));
`endif
        assume (corr_word_buffered == (buffer_budget > 5'd5 || (lane_budget == 0 && buffer_budget != 0)));
        if (!stalled_before)
          assume (pipe_hist_use == ((corr_asked && buffer_budget <= 5'd5 && lane_budget != 0) ? 2'b11 : 2'b00));
      end
    end
  end

  // With the stream let go after a deep fill, the free cycles come back to back and the flight
  // list fills while the queue still holds passes.
`ifdef FLIGHT_FULL
`ifndef FLIGHT_WAITING
  `define FLIGHT_WAITING 7'd20
`endif
  always @* if (!first) assert (!(flight_count == `FLIGHT_DEPTH - 1 && corr_hist_grant && queue_count >= `FLIGHT_WAITING));
`endif
`endif

endmodule
