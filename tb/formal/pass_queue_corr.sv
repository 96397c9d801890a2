// pimc_corr with free inputs under the scheduler's guarantees: issue, queue count, flight list and host stall spacing

`include "pass_queue_depth.vh"

module pass_queue_corr (
    input         clk,
    input         stall_corr,
    input         pass_valid,
    input  [ 2:0] pass_branch,
    input  [ 3:0] pass_index,
    input  [ 3:0] pass_fill,
    input         pass_set,
    input         pass_sign_i,
    input         pass_sign_q,
    input  [ 3:0] item_end_count0,
    input  [ 3:0] item_end_count1,
    input         accept_valid,
    input         accept_corr_set,
    input         snapshot_pulse,
    input         corr_hist_grant,
    input  [63:0] corr_hist_rdata,
    input         corr_req,
    input  [ 2:0] corr_req_branch,
    input  [ 1:0] corr_req_term,
    input  [ 2:0] corr_req_lag,
    input         corr_req_q
);

  wire corr_hist_req;
  wire corr_follow_req;
  wire corr_stall_request;

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  // Read data as pimc_hist returns it: a word granted in cycle t is valid in the correlator two
  // unstalled edges later, and the flags hold through a stalled cycle.
  reg sent = 1'b0;
  reg landed = 1'b0;

  always @(posedge clk) begin
    if (first) begin
      sent <= 1'b0;
      landed <= 1'b0;
    end else if (!stall_corr) begin
      sent <= corr_hist_grant;
      landed <= sent;
    end
  end

  pimc_corr dut (
      .clk(clk), .rst_n(!first), .srst_n(!first), .scan_en(1'b0), .stall_corr(stall_corr),
      .pass_valid(pass_valid), .pass_branch(pass_branch), .pass_index(pass_index), .pass_fill(pass_fill),
      .pass_set(pass_set), .pass_sign_i(pass_sign_i), .pass_sign_q(pass_sign_q),
      .item_end_count0(item_end_count0), .item_end_count1(item_end_count1),
      .accept_valid(accept_valid), .accept_corr_set(accept_corr_set), .snapshot_pulse(snapshot_pulse),
      .corr_active_set(), .snap_busy(), .pass_done_pulse(), .pass_dropped_pulse(), .pass_queue_peak(),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(), .corr_hist_addr(),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(), .corr_follow_addr(),
      .corr_hist_grant(corr_hist_grant), .corr_hist_rvalid(landed), .corr_hist_rdata(corr_hist_rdata),
      .corr_req(corr_req), .corr_req_branch(corr_req_branch), .corr_req_term(corr_req_term),
      .corr_req_lag(corr_req_lag), .corr_req_q(corr_req_q), .corr_done(), .corr_rdata(),
      .corr_stall_request(corr_stall_request)
  );

  // correlator state, connected by the script after flatten
  wire [`PASS_QUEUE_BITS-1:0] queue_count;
  wire       queue_push;
  wire       queue_pop;
  wire       queue_drop;
  wire       issue_valid;
  wire       issue_finish;
  wire [`FLIGHT_BITS:0] flight_count;
  wire [`FLIGHT_BITS:0] flight_ready;
  wire       update_load;
  wire       update_valid;
  wire       update_tap;
  wire       host_pending;
  wire [3:0] host_wait;

  wire run = !stall_corr;
  wire asked = corr_hist_grant ? corr_follow_req : corr_hist_req;

  // The scheduler grants only what was asked in the cycle before, never into a stalled cycle,
  // and stalls the cycle after a stall request (stall_next takes corr_stall_request).
  reg asked_before = 1'b0;
  reg stall_asked = 1'b0;

  always @(posedge clk) begin
    asked_before <= !first && asked;
    stall_asked <= !first && corr_stall_request;
  end

  always @* begin
    if (corr_hist_grant) assume (asked_before && run);
    if (stall_asked) assume (stall_corr);
  end

  // pushes less pops since reset, pops less grants, and cycles since the last stall request
  reg [`PASS_QUEUE_BITS-1:0] held = 0;
  reg [1:0] issued = 2'd0;
  reg [4:0] since_request = 5'd31;

  always @(posedge clk) begin
    if (first) begin
      held <= 0;
      issued <= 2'd0;
      since_request <= 5'd31;
    end else begin
      held <= held + queue_push - queue_pop;
      issued <= issued + queue_pop - corr_hist_grant;
      since_request <= corr_stall_request ? 5'd1 : since_request + (since_request != 5'd31);
    end
  end

  always @* begin
    if (!first) begin

      // issue
`ifdef ASK_WITHOUT_ISSUE
      if (queue_count != 0 && run && flight_count <= `FLIGHT_DEPTH - 2) assert (asked);
`else
      if (queue_count != 0 && run && flight_count <= `FLIGHT_DEPTH - 2) assert (asked || !issue_valid && queue_pop);
      if (issue_valid && run) assert (corr_hist_req);
`endif
      if (corr_hist_grant) assert (issue_valid && issue_finish);
      assert (issued == issue_valid);
      if (queue_pop) assert (run && (!issue_valid || corr_hist_grant));

      // queue count and drops
      assert (queue_count == held && queue_count <= `PASS_QUEUE_DEPTH);
      assert (queue_push == (pass_valid && !queue_drop));
      assert (queue_drop == (pass_valid && queue_count == `PASS_QUEUE_DEPTH));

      // flight list
      assert (flight_count <= `FLIGHT_DEPTH - 1);
      assert ({1'b0, flight_count} == {1'b0, flight_ready} + sent + landed);
      if (run && flight_ready != 0 && !update_load) assert (update_valid && !update_tap);
      if (update_load) assert (run && !(update_valid && !update_tap));
      if (flight_count + issue_valid >= `FLIGHT_DEPTH) assert (flight_ready != 0 && !(update_valid && !update_tap));

      // stall requests at least 17 cycles apart
      if (corr_stall_request) assert (since_request >= 5'd17);
      assert (since_request != 0);
      if (since_request == 5'd1) assert (stall_corr && !host_pending && host_wait == 4'd15);
      if (since_request >= 5'd2 && since_request <= 5'd17) assert (host_wait <= since_request - 5'd2);

      // reach
      cover (flight_count == `FLIGHT_DEPTH - 1);
      cover (flight_count + issue_valid == `FLIGHT_DEPTH);
      cover (queue_drop);
      cover (corr_stall_request && since_request == 5'd17);
    end
  end

endmodule
